#!/usr/bin/env python3
# =============================================================================
# slew_classes.py  Slew violations of a sign-off run by net class
# =============================================================================

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path


class ReportError(Exception):
    pass


CLASSES = ["scan enable", "clock", "register file", "other"]
CORNER_ORDER = ["SS", "TT", "FF"]

ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((VIOLATED|MET)\)$")
HEADER = re.compile(r"^Pin\s+Limit\s+Slew\s+Slack$")

# Cells the clock passes through, input pin to output pin
CLOCK_ARCS = [(re.compile(r"^(BUF|HB\d)"), "A", "Y"),
              (re.compile(r"^INV"), "A", "Y"),
              (re.compile(r"^ICG"), "CLK", "GCLK")]


def read_netlist(path):
    """Cell and connections of every instance of a flat Verilog netlist."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(module|endmodule|input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ReportError(f"{path}: unread statement: {statement[:120]}")
        cell, name, body = match.groups()
        # A bus pin takes a concatenation, most significant bit first.
        connections = {}
        found = re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){}]*)\s*\)", body)
        for pin, net in found:
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net.lstrip("\\")
        if len(re.findall(r"\.\w+\s*\(", body)) != len(found):
            raise ReportError(f"{path}: unread connections of {name}")
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        raise ReportError(f"{path}: no instance")
    return instances


def clock_pins(instances, sources):
    """Every pin on a net that a clock source reaches through buffers,
    inverters and clock gates."""
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    found = set()
    waiting = list(sources)
    seen = set(waiting)
    while waiting:
        net = waiting.pop()
        for name, pin in loads.get(net, []):
            found.add(f"{name}/{pin}")
            cell, connections = instances[name]
            for pattern, input_pin, output_pin in CLOCK_ARCS:
                if pattern.match(cell) and pin == input_pin and output_pin in connections:
                    output = connections[output_pin]
                    if output not in seen:
                        seen.add(output)
                        waiting.append(output)
    return found


def read_facts(path):
    """Clock sources and register clock pins from sign-off's timing facts."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    sources, registers = set(), set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock":
            if len(fields) < 5:
                raise ReportError(f"{path}:{number}: unread clock line: {line}")
            sources.update(fields[4:])
        elif fields[0] == "register":
            if len(fields) < 2:
                raise ReportError(f"{path}:{number}: unread register line: {line}")
            registers.add(fields[1])
    if not sources:
        raise ReportError(f"{path}: no clock")
    return sources, registers


def read_violations(path):
    """Pins over their limit as {pin: slew in ns}, from the violator list
    that follows the worst pin."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    sections = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line == "max slew":
            sections.append({})
            continue
        if not line.strip() or HEADER.match(line) or re.match(r"^-+$", line):
            continue
        match = ROW.match(line)
        if not match or not sections:
            raise ReportError(f"{path}:{number}: unread line: {line}")
        pin, limit, slew, slack, state = match.groups()
        if (state == "VIOLATED") != (float(slack) < 0):
            raise ReportError(f"{path}:{number}: slack and state disagree: {line}")
        sections[-1][pin] = (float(slew), state)
    if not sections or len(sections) > 2:
        raise ReportError(f"{path}: expected one or two 'max slew' sections, found {len(sections)}")
    worst = sections[0]
    if len(worst) != 1:
        raise ReportError(f"{path}: the first section holds {len(worst)} pins, not the worst one")
    violators = sections[1] if len(sections) == 2 else {}
    if any(state != "VIOLATED" for slew, state in violators.values()):
        raise ReportError(f"{path}: a pin that meets its limit is in the violator list")
    if next(iter(worst.values()))[1] == "VIOLATED" and not violators:
        raise ReportError(f"{path}: the worst pin is over its limit, and the violator list is empty")
    return {pin: slew for pin, (slew, state) in violators.items()}


def classify(pin, instances, clocks):
    instance, _, port = pin.rpartition("/")
    cell = instances.get(instance, ("", {}))[0]
    if port == "SE" and (cell.startswith("SDFH") or cell.startswith("ICG")):
        return "scan enable"
    if pin in clocks:
        return "clock"
    if pin.startswith("u_opreg/"):
        return "register file"
    return "other"


def signoff_count(out, mode, corner):
    """Sign-off's own count of pins over, where its report gives one."""
    path = out / "report.json"
    if not path.is_file():
        return None
    try:
        items = json.loads(path.read_text())["checks"]["electrical"]["items"]
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{path}: no electrical items ({error})") from None
    for item in items:
        if item.get("name") == f"slew/{mode}/{corner}":
            match = re.match(r"^(\d+) pins over", item.get("text", ""))
            if not match:
                raise ReportError(f"{path}: unread slew item: {item.get('text')}")
            return int(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Slew violations of a sign-off run by net class, as reStructuredText tables.")
    parser.add_argument("out", type=Path, help="sign-off output folder, as build/signoff/mxu")
    parser.add_argument("--run", required=True, help="run name for the captions, as r08")
    parser.add_argument("--output", type=Path, help="file to write, default standard output")
    arguments = parser.parse_args()
    out = arguments.out

    try:
        timing = out / "timing"
        if not timing.is_dir():
            raise ReportError(f"{timing}: missing")
        modes = sorted(folder.name for folder in timing.iterdir() if folder.is_dir())
        if not modes:
            raise ReportError(f"{timing}: no mode")
        instances = read_netlist(out / "layout" / "final.v")

        text = []
        for mode in modes:
            corners = [folder.name for folder in (timing / mode).iterdir() if folder.is_dir()]
            corners.sort(key=lambda name: (CORNER_ORDER.index(name) if name in CORNER_ORDER else 99, name))
            if not corners:
                raise ReportError(f"{timing / mode}: no corner")
            sources, registers = read_facts(timing / mode / corners[0] / "sta.tsv")
            clocks = clock_pins(instances, sources)
            untraced = sorted(registers - clocks)
            if untraced:
                raise ReportError(f"clock not traced to {len(untraced)} register clock pins, first {untraced[0]}")

            figures = {}
            for corner in corners:
                violations = read_violations(timing / mode / corner / "max_slew.rpt")
                expected = signoff_count(out, mode, corner)
                if expected is not None and expected != len(violations):
                    raise ReportError(f"{mode} {corner}: {len(violations)} pins read, sign-off counts {expected}")
                for name in CLASSES:
                    figures[name, corner] = [0, None]
                for pin, slew in violations.items():
                    entry = figures[classify(pin, instances, clocks), corner]
                    entry[0] += 1
                    entry[1] = slew if entry[1] is None else max(entry[1], slew)

            headers = ["Class"] + [f"{corner} {word}" for corner in corners for word in ("pins", "worst (ps)")]
            body = []
            for name in CLASSES + ["all"]:
                row = [name]
                for corner in corners:
                    entries = [figures[name, corner]] if name != "all" else [figures[each, corner] for each in CLASSES]
                    count = sum(entry[0] for entry in entries)
                    worst = max((entry[1] for entry in entries if entry[1] is not None), default=None)
                    row += [str(count), "-" if worst is None else f"{worst * 1000:.0f}"]
                body.append(row)
            widths = [max(len(line[column]) for line in [headers] + body) for column in range(len(headers))]
            rule = " ".join("=" * width for width in widths)
            text.append(textwrap.fill(f"The table counts the pins over their slew limit in mode {mode} "
                                      f"of sign-off run {arguments.run}, by net class, with the worst "
                                      "slew of each class.", 78))
            text.append("")
            text.append(rule)
            text.append(" ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip())
            text.append(rule)
            for line in body:
                text.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
            text.append(rule)
            text.append("")
    except ReportError as error:
        print(f"slew_classes: {error}", file=sys.stderr)
        return 1

    text.append(textwrap.fill(
        "A pin is counted in the first class that it matches: scan enable (the SE pin of a scan "
        "flop or a clock gate), clock (a pin on a net that a clock port reaches through buffers, "
        "inverters and clock gates in sign-off's final netlist), register file (any other pin "
        "under u_opreg) and other.", 78))
    result = "\n".join(text) + "\n"
    if arguments.output:
        arguments.output.write_text(result)
    else:
        sys.stdout.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
