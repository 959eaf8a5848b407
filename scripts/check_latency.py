#!/usr/bin/env python3
# =============================================================================
# check_latency.py  Issue-to-first-bank-write latency of the RTL
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rtl_sim  # noqa: E402

LIMIT_CYCLES = 8
BENCH = ["tests/latency/latency_tb.sv"]
TOP = "latency_tb"

LINE_FORMS = {
    "zero_idle": re.compile(r"^LATENCY zero_idle (\d+)$"),
    "opa_idle": re.compile(r"^LATENCY opa_idle (\d+)$"),
    "opa_back_to_back": re.compile(r"^LATENCY opa_back_to_back (\d+) (\d+) (\d+)$"),
    "done": re.compile(r"^LATENCY DONE$"),
}


def parse(output):
    figures = {}
    for line in output.splitlines():
        line = line.strip()
        if not line.startswith("LATENCY"):
            continue
        if line.startswith("LATENCY ERROR"):
            raise rtl_sim.SimError(line[len("LATENCY ERROR "):])
        for name, form in LINE_FORMS.items():
            match = form.match(line)
            if match:
                figures[name] = [int(value) for value in match.groups()]
                break
        else:
            raise rtl_sim.SimError(f"unparsed line: {line}")
    missing = [name for name in LINE_FORMS if name not in figures]
    if missing:
        raise rtl_sim.SimError("the harness printed no " + ", ".join(missing))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Issue-to-first-bank-write latency")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        runner = rtl_sim.icarus if args.simulator == "icarus" else rtl_sim.verilator
        output = runner(args.root, args.out, BENCH, TOP, args.timeout)
        figures = parse(output)
    except (rtl_sim.SimError, OSError, ValueError) as error:
        print(f"FAIL latency: {error}")
        return 1

    zero = figures["zero_idle"][0]
    opa = figures["opa_idle"][0]
    busy, gap, spacing = figures["opa_back_to_back"]
    ok = opa <= LIMIT_CYCLES and zero <= LIMIT_CYCLES
    verdict = "PASS" if ok else "FAIL"
    print(f"{verdict} latency: idle OPA {opa}, idle ZERO {zero} cycles (limit {LIMIT_CYCLES}); "
          f"back-to-back OPA {busy} cycles, accepted {gap} after the first, "
          f"first rows {spacing} cycles apart ({args.simulator})")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL latency: the check crashed ({type(error).__name__}: {error})")
        status = 1
    sys.exit(status)
