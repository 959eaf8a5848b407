#!/usr/bin/env python3
# =============================================================================
# check_clock_tree.py  Clock arrival, skew and slew after the tree
# =============================================================================

import argparse
import glob
import os
import re
import sys
import time

INSERTION_LIMIT_PS = 400.0
SKEW_LIMIT_PS      = {"clk": 40.0}
CLOCKS             = ("clk", "cfg_clk")
CORNERS            = ("slow", "fast")
STAGES             = ("final", "route", "cts")
FLOW_SDC           = "mxu_flow.sdc"

# A built tree splits the sinks into clusters. A clock net that still
# drives more loads than this is taken as an unbuilt tree.
TREE_FANOUT_MAX = 100

FLOP_RE     = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
BUFFER_RE   = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_RE = re.compile(r"^(INV|CKINV)")
GATE_RE     = re.compile(r"^ICG")
BANK_RE     = re.compile(r"^u_bank\d+/u_ram$")

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    print("FAIL clock-tree: the odb module is missing; run under 'openroad -python'")
    sys.exit(1)


class CheckError(Exception):
    pass


# =============================================================================
# Clock network in the database
# =============================================================================

def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def clock_network(block, port):
    """Tree pins (buffer, gate and sink clock pins) reached from a clock
    port through buffers, inverters and clock gates, with the number of
    tree cells and the largest fanout of a net."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise CheckError(f"clock port {port} is missing or unconnected")
    pins = {}
    cells = 0
    fanout = (0, "")
    pending, seen = [bterm.getNet()], set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) > fanout[0]:
            fanout = (len(loads), net.getName())
        for iterm in loads:
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            if BUFFER_RE.match(name) or INVERTER_RE.match(name):
                output = inst.findITerm("Y")
                if output is None or output.getNet() is None:
                    continue
                pins[pin_name(iterm)] = "buffer"
                pins[pin_name(output)] = "buffer"
                cells += 1
                pending.append(output.getNet())
            elif GATE_RE.match(name) and iterm.getMTerm().getName() == "CLK":
                output = inst.findITerm("GCLK")
                pins[pin_name(iterm)] = "gate"
                if output is not None and output.getNet() is not None:
                    pins[pin_name(output)] = "gate"
                    pending.append(output.getNet())
            elif master.isBlock():
                pins[pin_name(iterm)] = "bank" if BANK_RE.match(inst.getName()) else "macro"
            elif FLOP_RE.match(name):
                pins[pin_name(iterm)] = "register"
            else:
                pins[pin_name(iterm)] = "other"
    return pins, cells, fanout


def sinks(block):
    """Every register clock pin and every bank clock pin in the database."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if FLOP_RE.match(master.getName()):
            clock = inst.findITerm("CLK")
            if clock is not None:
                found[pin_name(clock)] = "register"
        elif master.isBlock() and BANK_RE.match(inst.getName()):
            clock = inst.findITerm("clk")
            if clock is not None:
                found[pin_name(clock)] = "bank"
    return found


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


# =============================================================================
# Clock slew limit in the SDC
# =============================================================================

def clock_slew_limits(flow_dir):
    """set_max_transition -clock_path values in ps by clock, '*' for all."""
    limits = {}
    sources = sorted(glob.glob(os.path.join(flow_dir, "*.sdc")))
    for path in sources:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            values = [word for word in line.split()[1:] if re.fullmatch(r"[\d.]+", word)]
            if not values:
                raise CheckError(f"unparsed clock slew limit in {path}: {line.strip()}")
            named = re.search(r"get_clocks\s+\{?([^\]\}]+)", line)
            for clock in (named.group(1).split() if named else ["*"]):
                limits[clock] = min(float(values[0]), limits.get(clock, float("inf")))
    return limits, sources


# =============================================================================
# Timing session
# =============================================================================

MEASURE_TCL = r"""
proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

# Latency of the rising edge at each pin, early and late, by corner
proc clock_arrivals {path out} {
  sta::find_timing
  set result [open $out w]
  foreach name [read_names $path] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts $result "$name - - - -"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
          set edge [[sta::find_clock $clock] time rise]
          puts $result "$name $corner $clock $side [expr {([$path arrival] - $edge) * 1e12}]"
        }
      }
      $paths finish
    }
  }
  close $result
}

# Late slew of both edges at each pin, by corner, in ps
proc clock_slews {path out} {
  set result [open $out w]
  foreach name [read_names $path] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts $result "$name - - -"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      puts $result "$name $corner [$vertex slew_scenes_string rise [list $scene] max 0 3]\
        [$vertex slew_scenes_string fall [list $scene] max 0 3]"
    }
  }
  close $result
}
"""


def run_tcl(design, command):
    """evalTclString returns a failing command's message as its result and
    raises nothing, so each command runs under catch."""
    result = design.evalTclString(
        "if {[catch {" + command + "} ::check_result]} {set ::check_result \"FAILED $::check_result\"}"
        " else {set ::check_result {}}")
    if result.startswith("FAILED"):
        raise CheckError(f"'{command.strip().splitlines()[0][:60]}' failed: {result[7:]}")


def load_timing(design, flow_dir, threads, out_dir, routed):
    def tcl(command):
        run_tcl(design, command)

    tcl(f"source {{{os.path.join(flow_dir, 'setup.tcl')}}}")
    tcl(f"set_thread_count {threads}")

    # Placement estimates as the tree stage uses them, or extracted wires
    # once the design is routed
    if routed:
        spef = os.path.join(out_dir, "mxu.spef")
        tcl("define_process_corner -ext_model_index 0 X")
        tcl("extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules")
        tcl(f"write_spef {{{spef}}}")
    else:
        tcl("source $platform_dir/setRC.tcl")
        tcl("set_wire_rc -clock -layer M5")

    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {{{os.path.join(flow_dir, FLOW_SDC)}}}")
    tcl("set_propagated_clock [all_clocks]")
    if routed:
        for corner in CORNERS:
            tcl(f"read_spef -corner {corner} {{{spef}}}")
    else:
        tcl("estimate_parasitics -placement")
    tcl(MEASURE_TCL)


def measure(design, names, kind, out_dir):
    source = os.path.join(out_dir, f"{kind}_pins.txt")
    result = os.path.join(out_dir, f"{kind}.txt")
    with open(source, "w") as handle:
        handle.write("\n".join(names) + "\n")
    run_tcl(design, f"clock_{kind} {{{source}}} {{{result}}}")
    with open(result) as handle:
        return [line.split() for line in handle if line.strip()]


# =============================================================================
# Figures
# =============================================================================

def spread(values):
    return min(values), max(values), sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description="Clock arrival, skew and slew after the tree")
    parser.add_argument("database", nargs="?", default=None,
                        help="default: the latest of build/mxu/{final,route,cts}/mxu.odb")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--out", default="build/checks/clock")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args(sys.argv[1:])

    start = time.time()
    database = args.database
    if database is None:
        found = [f"build/mxu/{stage}/mxu.odb" for stage in STAGES
                 if os.path.isfile(f"build/mxu/{stage}/mxu.odb")]
        if not found:
            raise CheckError("no database after the clock tree (build/mxu/final, route or cts)")
        database = found[0]
    if not os.path.isfile(database):
        raise CheckError(f"database {database} does not exist")
    os.makedirs(args.out, exist_ok=True)

    # The Tech object must outlive the Design
    tech = Tech()
    design = Design(tech)
    run_tcl(design, f"read_db {{{database}}}")
    block = design.getBlock()
    if block is None:
        raise CheckError(f"database {database} holds no block")

    # Tree structure
    networks = {}
    for clock in CLOCKS:
        pins, cells, fanout = clock_network(block, clock)
        networks[clock] = pins
        if cells == 0 or fanout[0] > TREE_FANOUT_MAX:
            raise CheckError(f"{database} has no clock tree on {clock}: {cells} buffers, and net "
                             f"{fanout[1]} drives {fanout[0]} loads (a built tree drives at most "
                             f"{TREE_FANOUT_MAX}); run the check on a database after CTS")
    domain = {}
    for clock, pins in networks.items():
        for name, kind in pins.items():
            if kind in ("register", "bank"):
                domain[name] = clock
    all_sinks = sinks(block)
    print(f"database {database}, {sum(1 for k in all_sinks.values() if k == 'register')} registers, "
          f"{sum(1 for k in all_sinks.values() if k == 'bank')} bank clock pins")

    # Timing at both corners
    routed = is_routed(block)
    load_timing(design, args.flow, args.threads, args.out, routed)
    arrivals = {}
    for name, corner, clock, side, value in measure(design, sorted(all_sinks), "arrivals", args.out):
        if corner == "-":
            continue
        arrivals.setdefault((name, clock, corner, side), []).append(float(value))

    lines = [f"database {database}",
             f"parasitics: {'extracted wires' if routed else 'placement estimate, clock wires as M5'}",
             f"SDC {os.path.join(args.flow, FLOW_SDC)} with both clocks propagated",
             "late arrival of the rising clock edge in ps; a register or bank clock pin of either "
             "clock without one fails",
             "",
             f"{'clock':<8} {'sinks':<9} {'corner':<6} {'count':>6} {'min':>7} {'max':>7} "
             f"{'mean':>7} {'skew':>7}"]
    problems = []
    insertion = {}
    skews = {}

    # Arrival and skew by clock, sink kind and corner
    unclocked = []
    for name, kind in sorted(all_sinks.items()):
        clock = domain.get(name)
        if clock is None:
            unclocked.append(f"{name} (not reached from a clock port)")
            continue
        for corner in CORNERS:
            if (name, clock, corner, "max") not in arrivals:
                unclocked.append(f"{name} ({clock}, {corner})")
                break
    for clock in CLOCKS:
        for kind, label in (("register", "registers"), ("bank", "banks")):
            members = [name for name, found in all_sinks.items()
                       if found == kind and domain.get(name) == clock]
            if not members:
                continue
            for corner in CORNERS:
                values = [max(arrivals[(name, clock, corner, "max")]) for name in members
                          if (name, clock, corner, "max") in arrivals]
                if not values:
                    lines.append(f"{clock:<8} {label:<9} {corner:<6} {0:>6}  no propagated arrival")
                    continue
                low, high, mean = spread(values)
                lines.append(f"{clock:<8} {label:<9} {corner:<6} {len(values):>6} {low:>7.1f} "
                             f"{high:>7.1f} {mean:>7.1f} {high - low:>7.1f}")
                if kind == "register":
                    skews[(clock, corner)] = high - low
                insertion[(clock, corner)] = max(high, insertion.get((clock, corner), 0.0))
    if unclocked:
        problems.append(f"{len(unclocked)} register or bank clock pins without a propagated "
                        f"arrival, first {unclocked[0]}")
    for clock, limit in SKEW_LIMIT_PS.items():
        skew = skews.get((clock, "slow"))
        if skew is None:
            problems.append(f"{clock} register skew not measured at the slow corner")
        elif skew > limit:
            problems.append(f"{clock} register skew {skew:.1f} ps at the slow corner "
                            f"(limit {limit:.0f})")
    for clock in CLOCKS:
        delay = insertion.get((clock, "slow"))
        if delay is not None and delay > INSERTION_LIMIT_PS:
            problems.append(f"{clock} insertion delay {delay:.1f} ps at the slow corner "
                            f"(limit {INSERTION_LIMIT_PS:.0f})")

    # Slew at every tree pin
    limits, sources = clock_slew_limits(args.flow)
    tree_pins = {}
    for clock, pins in networks.items():
        for name, kind in pins.items():
            sink = kind in ("register", "bank", "macro", "other")
            tree_pins[name] = (clock, "clock pin" if sink else kind)
    worst = {}
    over = []
    for name, corner, rise, fall in measure(design, sorted(tree_pins), "slews", args.out):
        clock, kind = tree_pins[name]
        if corner == "-":
            problems.append(f"tree pin {name} is not in the timing graph")
            continue
        slew = max(float(rise), float(fall))
        key = (clock, kind, corner)
        if slew > worst.get(key, (-1.0, ""))[0]:
            worst[key] = (slew, name)
        limit = limits.get(clock, limits.get("*"))
        if limit is not None and slew > limit:
            over.append((slew, limit, name, corner))
    lines += ["", "largest late slew in ps by tree pin kind",
              f"{'clock':<8} {'pins':<10} {'corner':<6} {'slew':>7}  pin"]
    for (clock, kind, corner), (slew, name) in sorted(worst.items()):
        lines.append(f"{clock:<8} {kind:<10} {corner:<6} {slew:>7.1f}  {name}")
    if limits:
        lines.append("clock slew limits (set_max_transition -clock_path): "
                     + ", ".join(f"{clock} {value:g} ps" for clock, value in sorted(limits.items())))
        if over:
            over.sort(reverse=True)
            problems.append(f"{len(over)} tree pin slews over the limit, worst {over[0][0]:.1f} ps "
                            f"at {over[0][2]} ({over[0][3]}, limit {over[0][1]:g})")
        slew_figure = f"{len(over)} tree pin slews over the -clock_path limit"
    else:
        lines.append(f"no set_max_transition -clock_path in {len(sources)} SDC files of "
                     f"{args.flow}, so clock slew is reported without a limit")
        slew_figure = "no clock slew limit in the SDC"
    for text in unclocked[:20]:
        lines.append(f"unclocked: {text}")
    lines += [f"problem: {text}" for text in problems]

    with open(os.path.join(args.out, "clock_tree.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    def figure(table, clock, corner):
        value = table.get((clock, corner))
        return f"{value:.1f}" if value is not None else "n/a"

    worst_slew = max((slew for (_, _, corner), (slew, _) in worst.items() if corner == "slow"),
                     default=None)
    figures = "; ".join(
        f"{clock} insertion {figure(insertion, clock, 'slow')} ps slow (limit "
        f"{INSERTION_LIMIT_PS:.0f}), {figure(insertion, clock, 'fast')} fast, register skew "
        f"{figure(skews, clock, 'slow')}/{figure(skews, clock, 'fast')} ps"
        for clock in CLOCKS)
    figures += f"; {len(unclocked)} unclocked"
    if worst_slew is not None:
        figures += f"; worst tree slew {worst_slew:.1f} ps slow"
    figures += f", {slew_figure}; {time.time() - start:.0f} s"
    if problems:
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"FAIL clock-tree: {count}, first: {problems[0]}; {figures}")
        return 1
    print(f"PASS clock-tree: {figures}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL clock-tree: {error}")
        status = 1
    except Exception as error:
        print(f"FAIL clock-tree: the check crashed ({type(error).__name__}: {error})")
        status = 1
    sys.exit(status)
