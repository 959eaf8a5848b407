# =============================================================================
# cells.tcl  Cell count and area of each unit after synthesis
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

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set units {u_array u_opreg u_sched u_rowpath u_fill u_store u_regs glue}

# =============================================================================
# Count
# =============================================================================

foreach unit $units {
  foreach key {cells flops gates buffers area} {
    set count($unit,$key) 0
  }
}
set slvt 0
set total 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit ni $units} {
    set unit glue
  }
  incr count($unit,cells)
  incr total
  if {[string match DFF* $name]} {
    incr count($unit,flops)
  }
  if {[string match ICG* $name]} {
    incr count($unit,gates)
  }
  if {[regexp {^(BUF|TIE|HB)} $name]} {
    incr count($unit,buffers)
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  set count($unit,area) [expr {$count($unit,area) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# =============================================================================
# Report
# =============================================================================

set report [open build/mxu/synth/cells.txt w]
set line [format "%-10s %8s %7s %6s %8s %10s" unit cells flops gates buffers "area um2"]
puts $report $line
puts $line
set sum_area 0.0
foreach unit $units {
  set line [format "%-10s %8d %7d %6d %8d %10.1f" $unit $count($unit,cells) $count($unit,flops) \
    $count($unit,gates) $count($unit,buffers) $count($unit,area)]
  puts $report $line
  puts $line
  set sum_area [expr {$sum_area + $count($unit,area)}]
}
set line [format "%-10s %8d %7s %6s %8s %10.1f" total $total "" "" "" $sum_area]
puts $report $line
puts $line
set line [format "SLVT cells: %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $total}]]
puts $report $line
puts $line
close $report
