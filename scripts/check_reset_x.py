#!/usr/bin/env python3
# =============================================================================
# check_reset_x.py  Control outputs known after reset, four-state
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rtl_sim  # noqa: E402

BENCH = ["tests/reset_x/reset_x_tb.sv"]
TOP = "reset_x_tb"
MIN_CYCLES = 300

UNKNOWN_LINE = re.compile(r"^XCHECK X (\S+) (\S+) at (\d+) ps, clk cycle (\d+) after release$")
DONE_LINE = re.compile(r"^XCHECK DONE cycles (\d+) cfg_cycles (\d+) ops (\d+) completions (\d+) "
                       r"fill (\d+) store (\d+) reads (\d+) unknowns (\d+)$")


def parse(output):
    unknowns = []
    done = None
    error = None
    for line in output.splitlines():
        line = line.strip()
        if not line.startswith("XCHECK"):
            continue
        if line.startswith("XCHECK ERROR"):
            error = line[len("XCHECK ERROR "):]
            continue
        match = UNKNOWN_LINE.match(line)
        if match:
            unknowns.append(match.groups())
            continue
        match = DONE_LINE.match(line)
        if match:
            done = [int(value) for value in match.groups()]
            continue
        raise rtl_sim.SimError(f"unparsed line: {line}")
    if done is None and error is None:
        error = "the harness printed no XCHECK DONE line"
    return unknowns, done, error


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        output = rtl_sim.icarus(args.root, args.out, BENCH, TOP, args.timeout)
        unknowns, done, error = parse(output)
    except (rtl_sim.SimError, OSError, ValueError) as failure:
        print(f"FAIL reset-x: {failure}")
        return 1

    # An unknown output usually stalls the harness too, so it is reported
    # ahead of the stall that it caused.
    for name, value, time, cycle in unknowns:
        print(f"  {name} = {value} at {int(time) / 1000:.3f} ns, clk cycle {cycle} after release")
    if unknowns:
        name, _, time, cycle = unknowns[0]
        count = done[-1] if done else f"{len(unknowns)} or more"
        print(f"FAIL reset-x: {count} unknown samples, first {name} at {int(time) / 1000:.3f} ns "
              f"(clk cycle {cycle} after release)" + (f"; then {error}" if error else ""))
        return 1
    if error:
        print(f"FAIL reset-x: {error}")
        return 1

    cycles, cfg_cycles, ops, completions, fills, stores, reads, count = done
    figures = (f"{cycles} clk and {cfg_cycles} cfg_clk cycles checked, {ops} ops, "
               f"{fills} fill and {stores} store beats, {reads} register reads")
    if count:
        print(f"FAIL reset-x: the harness counted {count} unknown samples but printed none; {figures}")
        return 1
    if cycles < MIN_CYCLES:
        print(f"FAIL reset-x: only {cycles} clk cycles checked (at least {MIN_CYCLES}); {figures}")
        return 1
    print(f"PASS reset-x: no unknown control output; {figures}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL reset-x: the check crashed ({type(error).__name__}: {error})")
        status = 1
    sys.exit(status)
