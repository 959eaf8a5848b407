#!/usr/bin/env python3
# =============================================================================
# view_lef.py  Abstract LEF of the block for the core
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_header  # noqa: E402

OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
PIN_LAYERS = ("M4", "M5", "M6", "M7")
CORE_GRID  = ("M8", "M9")
SUPPLIES   = {"VDD": "POWER", "VSS": "GROUND"}

WEST_PINS  = ("op_", "cpl_", "reg_")
WEST_EXACT = ("clk", "rst_n", "cfg_clk", "cfg_rst_n")
NORTH_PINS = ("l2_fill_", "l2_store_")
SOUTH_PINS = ("scan_",)

EDGE_TOLERANCE = 0.0005

PIN_RE  = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
OBS_RE  = re.compile(r"^  OBS\n(.*?)^  END\n", re.M | re.S)
SIZE_RE = re.compile(r"^  SIZE (\S+) BY (\S+) ;", re.M)
RECT_RE = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


class LefError(Exception):
    pass


def shapes(body):
    """(layer, x0, y0, x1, y1) of each rectangle in a PORT or OBS body."""
    found = []
    layer = None
    for text in body.splitlines():
        words = text.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT_RE.search(text)
        if match:
            if layer is None:
                raise LefError(f"a rectangle before any layer: {text.strip()}")
            found.append((layer, *(float(value) for value in match.groups())))
    return found


def rounded(rects):
    return sorted((layer, *(round(value, 3) for value in box)) for layer, *box in rects)


def expected_side(name):
    if name in WEST_EXACT or name.startswith(WEST_PINS):
        return "west"
    if name.startswith(NORTH_PINS):
        return "north"
    if name.startswith(SOUTH_PINS):
        return "south"
    return None


def sides(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touched = set()
    if x0 <= EDGE_TOLERANCE:
        touched.add("west")
    if x1 >= width - EDGE_TOLERANCE:
        touched.add("east")
    if y0 <= EDGE_TOLERANCE:
        touched.add("south")
    if y1 >= height - EDGE_TOLERANCE:
        touched.add("north")
    return touched


def read_straps(path):
    """Supply pin rectangles of the database, one 'NET LAYER x0 y0 x1 y1' a line."""
    straps = {name: [] for name in SUPPLIES}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not words:
                continue
            if len(words) != 6 or words[0] not in SUPPLIES:
                raise LefError(f"{path}:{number}: unparsed line")
            straps[words[0]].append((words[1], *(float(value) for value in words[2:])))
    for name, rects in straps.items():
        if not rects:
            raise LefError(f"{path} lists no {name} pin shape")
    return straps


def format_number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def supply_pin(name, rects):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {SUPPLIES[name]} ;", "    PORT"]
    for layer in sorted({rect[0] for rect in rects}):
        lines.append(f"      LAYER {layer} ;")
        for _, x0, y0, x1, y1 in sorted(rect for rect in rects if rect[0] == layer):
            lines.append("        RECT  " + " ".join(format_number(value) for value in (x0, y0, x1, y1)) + " ;")
    lines += ["    END", f"  END {name}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF of the block for the core")
    parser.add_argument("written", help="write_abstract_lef output")
    parser.add_argument("straps", help="supply pin shapes of the database")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.written) as handle:
        text = handle.read()
    size = SIZE_RE.search(text)
    if not size or "MACRO mxu" not in text:
        raise LefError(f"{args.written} holds no MACRO mxu with a SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    notes = []
    problems = []

    # Signal pins on their edges, below the core's grid
    pins = {name: body for name, body in PIN_RE.findall(text)}
    counts = {}
    for name, body in pins.items():
        if name in SUPPLIES:
            continue
        side = expected_side(name)
        rects = shapes(body)
        if "USE SIGNAL" not in body or side is None or not rects:
            problems.append(f"pin {name} is no signal pin with an assigned edge and a shape")
            continue
        for rect in rects:
            if rect[0] not in PIN_LAYERS:
                problems.append(f"pin {name} on {rect[0]}, outside {PIN_LAYERS[0]} to {PIN_LAYERS[-1]}")
            elif side not in sides(rect, width, height):
                problems.append(f"pin {name} is off the {side} edge")
        counts[side] = counts.get(side, 0) + 1

    # Supply pins from the database's M7 straps
    straps = read_straps(args.straps)
    for name, rects in straps.items():
        layers = {rect[0] for rect in rects}
        if layers != {"M7"}:
            problems.append(f"{name} has shapes on {', '.join(sorted(layers))}, expected M7 only")
        short = [rect for rect in rects if rect[4] - rect[2] < 0.9 * height]
        if short:
            problems.append(f"{len(short)} {name} straps run over less than 90% of the height")
        if name not in pins:
            notes.append(f"{name} pin added from the database, since the abstract has none")
        elif rounded(shapes(pins[name])) != rounded(rects):
            notes.append(f"{name} pin replaced by the database's {len(rects)} straps")

    # Obstructions: the whole outline on M1 to M7, nothing above
    obs = OBS_RE.search(text)
    written_layers = sorted({rect[0] for rect in shapes(obs.group(1))}) if obs else []
    dropped = [layer for layer in written_layers if layer not in OBSTRUCTED]
    if dropped:
        notes.append(f"obstructions on {', '.join(dropped)} dropped")
    missing = [layer for layer in OBSTRUCTED if layer not in written_layers]
    if missing:
        notes.append(f"obstructions on {', '.join(missing)} added")

    if problems:
        for problem in problems:
            print(f"view_lef: {problem}")
        raise LefError(f"{len(problems)} problem{'s' if len(problems) > 1 else ''} in the abstract, first: {problems[0]}")

    # Rewrite: header, pins as written, supply pins, obstructions
    head = text[:text.index("  PIN ")]
    lines = [view_header.line(os.path.basename(args.target)), head.rstrip("\n")]
    body = ""
    for name, pin_text in PIN_RE.findall(text):
        if name not in SUPPLIES:
            body += f"  PIN {name}\n{pin_text}  END {name}\n"
    for name in SUPPLIES:
        body += supply_pin(name, straps[name])
    outline = " ".join(format_number(value) for value in (0, 0, width, height))
    body += "  OBS\n" + "".join(f"    LAYER {layer} ;\n      RECT  {outline} ;\n" for layer in OBSTRUCTED) + "  END\n"
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines) + "\n" + body + "END mxu\nEND LIBRARY\n")

    for note in notes:
        print(f"view_lef: note: {note}")
    figure = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    print(f"view_lef: {args.target}: {width:g} x {height:g} um, signal pins {figure}, "
          f"VDD {len(straps['VDD'])} and VSS {len(straps['VSS'])} M7 straps, "
          f"obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}, {' and '.join(CORE_GRID)} free")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LefError, view_header.HeaderError, OSError) as error:
        print(f"FAIL view_lef: {error}")
        sys.exit(1)
