# =============================================================================
# scan_swap.tcl  Flops replaced by their scan twins
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
source flow/setup.tcl

read_verilog build/mxu/synth/mxu.v
link_design mxu

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Swap
# =============================================================================

# The kit has no scan_replace support and odb can't swap masters with other
# pins, so each flop is rebuilt under its own name with the same nets on CLK,
# D and QN. SDFHx1 to x4 have QN only, like DFFHQN, so the logic is unchanged
# with SE low.
set scan_enable [$block findNet scan_en]
set swapped     0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(S?L|R)$} $master_name -> drive vt]} {
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# =============================================================================
# Check
# =============================================================================

# A sequential cell of any other kind would be left out of the chains.
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if {[llength $unscanned]} {
  error "flops without a scan twin: [join [lrange $unscanned 0 9] {, }]"
}

puts "scan_swap: $swapped flops replaced by SDFH cells"

file mkdir build/mxu/scan_swap
write_db build/mxu/scan_swap/mxu.odb
