#!/usr/bin/env python3
# =============================================================================
# compare_port_timing.py  Timing models against the flat block timing
# =============================================================================

import argparse
import bisect
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_header  # noqa: E402

ABSOLUTE_PS = 2.0
SHARE       = 0.01

CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}

TOKEN_RE = re.compile(r'/\*.*?\*/|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class CompareError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN_RE.findall(handle.read()) if not token.startswith("/*")]
    root = Group("file", [])
    stack = [root]
    index = 0

    def words_until(closing):
        nonlocal index
        found = []
        while tokens[index] != closing:
            if tokens[index] != ",":
                found.append(tokens[index].strip('"'))
            index += 1
        index += 1
        return found

    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                index += 2
                value = tokens[index].strip('"')
                index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                stack[-1].attributes[token] = value
            elif following == "(":
                index += 2
                names = words_until(")")
                if tokens[index] == "{":
                    index += 1
                    group = Group(token, names)
                    stack[-1].groups.append(group)
                    stack.append(group)
                else:
                    if tokens[index] == ";":
                        index += 1
                    stack[-1].attributes[token] = names
            else:
                raise CompareError(f"{path}: unexpected '{following}' after '{token}'")
    except IndexError:
        raise CompareError(f"{path} ends inside a group") from None
    if len(stack) != 1:
        raise CompareError(f"{path} ends inside a group")
    return root


def model_pins(library):
    cells = [group for top in library.groups for group in top.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise CompareError(f"the model holds {len(cells)} cells, expected one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [member for member in group.groups if member.kind == "pin"]
    return pins


def table_value(table, load):
    values = [float(value) for text in table.attributes.get("values", []) for value in text.split(",")]
    index = [float(value) for text in table.attributes.get("index_1", []) for value in text.split(",")]
    if table.names == ["scalar"] or not index:
        if len(values) != 1:
            raise CompareError(f"a scalar table with {len(values)} values")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise CompareError(f"a table of {len(values)} values on {len(index)} loads")
    if load is None:
        raise CompareError("an output arc without a load to read it at")
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (load - low) * (values[place] - values[place - 1]) / (high - low)


def model_figures(path, loads):
    """Figures by port, clock, check and edge, the clock pins, and the
    ports without an arc."""
    figures = {}
    clocks = []
    silent = []
    for pin in model_pins(parse_liberty(path)):
        port = pin.names[0]
        if pin.attributes.get("clock") == "true":
            clocks.append(port)
        elif not any(group.kind == "timing" for group in pin.groups):
            silent.append(port)
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            check = CHECKS.get(kind, kind)
            clock = timing.attributes.get("related_pin", "-")
            for table in timing.groups:
                if table.kind in TABLES:
                    # A timer adds the pin's own capacitance, which holds the
                    # block's wire to the pin, to the load outside.
                    load = None
                    if check == "clock_to_output" and port in loads:
                        load = loads[port] + float(pin.attributes.get("capacitance", 0))
                    figures[(port, clock, check, TABLES[table.kind])] = table_value(table, load)
    return figures, clocks, silent


# =============================================================================
# Flat timing
# =============================================================================

def flat_figures(path):
    figures = {}
    loads = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CompareError(f"{path} holds no port timing")
    for number, row in enumerate(rows, 2):
        try:
            key = (row["port"], row["clock"], row["check"], row["edge"])
            figures[key] = float(row["ps"])
            if row.get("load_ff"):
                loads[row["port"]] = float(row["load_ff"])
        except (KeyError, TypeError, ValueError):
            raise CompareError(f"{path}:{number}: unparsed line") from None
    return figures, loads


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Timing models against the flat block timing")
    parser.add_argument("--out", required=True)
    parser.add_argument("corners", nargs="+", metavar="CORNER:MODEL:FLAT")
    args = parser.parse_args()

    rows = []
    failures = []
    summaries = []
    for entry in args.corners:
        try:
            corner, model_path, flat_path = entry.split(":")
        except ValueError:
            raise CompareError(f"'{entry}' is not CORNER:MODEL:FLAT") from None
        flat, loads = flat_figures(flat_path)
        model, clocks, silent = model_figures(model_path, loads)
        if sorted(clocks) != ["cfg_clk", "clk"]:
            failures.append(f"{corner}: the model's clock pins are {', '.join(sorted(clocks)) or 'none'}")
        worst = (0.0, None)
        for key in sorted(set(model) | set(flat), key=lambda key: (re.sub(r"\d+", lambda m: m.group().zfill(4), key[0]), key[1:])):
            port, clock, check, edge = key
            if key not in model or key not in flat:
                result = "FAIL no model arc" if key not in model else "FAIL no flat path"
                rows.append([corner, port, clock, check, edge,
                             f"{model[key]:.3f}" if key in model else "-",
                             f"{flat[key]:.3f}" if key in flat else "-", "-", "-", result])
                failures.append(f"{corner} {port} {check} {edge}: {result[5:]}")
                continue
            difference = model[key] - flat[key]
            allowed = max(ABSOLUTE_PS, SHARE * abs(flat[key]))
            result = "PASS" if abs(difference) <= allowed else "FAIL"
            if result == "FAIL":
                failures.append(f"{corner} {port} {check} {edge}: model {model[key]:.3f} ps, "
                                f"flat {flat[key]:.3f} ps")
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check} {edge}")
            rows.append([corner, port, clock, check, edge, f"{model[key]:.3f}", f"{flat[key]:.3f}",
                         f"{round(difference, 3) + 0.0:.3f}", f"{allowed:.3f}", result])
        count = sum(1 for row in rows if row[0] == corner)
        summaries.append(f"{corner} {count} figures, largest difference {worst[0]:+.3f} ps ({worst[1]}), "
                         f"{len(silent)} ports without an arc")

    with open(args.out, "w") as handle:
        handle.write(view_header.line(os.path.basename(args.out)) + "\n")
        handle.write(f"# Generated by scripts/compare_port_timing.py. A figure passes within "
                     f"{ABSOLUTE_PS:g} ps or {SHARE:.0%} of the flat figure.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["corner", "port", "clock", "check", "edge", "model_ps", "flat_ps",
                         "difference_ps", "allowed_ps", "result"])
        writer.writerows(rows)

    for failure in failures[:20]:
        print(f"compare_port_timing: {failure}")
    if failures:
        count = f"{len(failures)} figure" + ("s" if len(failures) > 1 else "")
        print(f"FAIL port-timing: {count} outside, first: {failures[0]}; {'; '.join(summaries)}")
        return 1
    print(f"PASS port-timing: {'; '.join(summaries)}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (CompareError, view_header.HeaderError, OSError) as error:
        print(f"FAIL port-timing: {error}")
        status = 1
    sys.exit(status)
