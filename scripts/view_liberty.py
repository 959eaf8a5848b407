#!/usr/bin/env python3
# =============================================================================
# view_liberty.py  Timing model of the block for the core
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_header  # noqa: E402

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


class LibertyError(Exception):
    pass


def replace_once(pattern, replacement, text, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise LibertyError(f"{what}: found {count} times, expected once")
    return result


def main():
    parser = argparse.ArgumentParser(description="Timing model of the block for the core")
    parser.add_argument("written", help="write_timing_model output")
    parser.add_argument("lef", help="abstract, for the outline")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.written) as handle:
        text = handle.read()
    with open(args.lef) as handle:
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", handle.read(), re.M)
    if not size:
        raise LibertyError(f"{args.lef} has no SIZE")
    area = float(size.group(1)) * float(size.group(2))
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+)\s*;", text, re.M)
    if not voltage:
        raise LibertyError(f"{args.written} has no nom_voltage")
    header = view_header.text(os.path.basename(args.target))

    # The writer gives the sum of the cell areas, where the core needs the
    # outline's, and leaves that line without its semicolon.
    text = replace_once(r"^(\s*)area : [\d.]+\s*;?\s*$", rf"\g<1>area : {area:.4f} ;", text, "cell area")
    text = replace_once(r'^(\s*)comment(\s*): "";', rf'\1comment\2: "{header}";', text, "comment")

    # Supply pins come out as signal inputs, so they become pg_pin groups
    # on voltage_map names.
    maps = "".join(f"  voltage_map ({name}, {voltage.group(1) if name == 'VDD' else '0'});\n" for name in SUPPLIES)
    text = replace_once(r"^(\s*nom_voltage\s*:.*\n)", r"\1" + maps, text, "nom_voltage")
    for name, kind in SUPPLIES.items():
        group = (f'    pg_pin("{name}") {{\n      voltage_name : {name};\n'
                 f'      pg_type : {kind};\n    }}\n')
        text = replace_once(rf'^    pin\("{name}"\) {{\n(?:      [^\n]*\n)*?    }}\n', group, text, f"pin {name}")

    for clock in ("clk", "cfg_clk"):
        pin = re.search(rf'^    pin\("{clock}"\) {{\n(.*?)^    }}\n', text, re.M | re.S)
        if not pin or "clock : true;" not in pin.group(1):
            raise LibertyError(f"{clock} is no clock pin of the model")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if f"timing_type : {kind};" not in pin.group(1):
                raise LibertyError(f"{clock} has no {kind}")

    with open(args.target, "w") as handle:
        handle.write(view_header.line(os.path.basename(args.target)) + "\n" + text)
    print(f"view_liberty: {args.target}: area {area:.1f} um2, supplies as pg_pin at "
          f"{voltage.group(1)} V, clk and cfg_clk with insertion delay")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, view_header.HeaderError, OSError) as error:
        print(f"FAIL view_liberty: {error}")
        sys.exit(1)
