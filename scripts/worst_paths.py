#!/usr/bin/env python3
# =============================================================================
# worst_paths.py  Worst setup and hold paths of a sign-off run
# =============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path


class ReportError(Exception):
    pass


NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([v^])\s+(\S+)\s+\(([^()]+)\)$")
LABEL_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*)(?:([v^])\s+)?(.+?)\s*$")
LABELS = re.compile(
    r"^(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock uncertainty"
    r"|clock reconvergence pessimism|library (?:setup|hold) time|input external delay"
    r"|output external delay|data required time|data arrival time|max_delay|min_delay"
    r"|slack \((?:MET|VIOLATED)\))$")
EDGE = re.compile(r"^clock \S+ \((?:rise|fall) edge\)$")
SKIPPED = re.compile(
    r"^(\s*|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|Path Type: (?:max|min)"
    r"|\s+\([^()]+\)|\[WARNING STA-\d+\] .*)$")


def read_paths(path):
    """Paths of an OpenSTA full_clock_expanded report, each a dict."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "lines": [], "where": where}
            paths.append(current)
            continue
        if line.startswith("Endpoint: ") or line.startswith("Path Group: "):
            if current is None:
                raise ReportError(f"{where}: {line.split(':')[0]} before a startpoint")
            key = "end" if line.startswith("Endpoint") else "group"
            current[key] = line.split(": ", 1)[1].split(" (")[0]
            continue
        if SKIPPED.match(line):
            continue
        if current is None:
            raise ReportError(f"{where}: unread line: {line}")
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            current["lines"].append({"pin": match.group(3), "cell": match.group(4),
                                     "numbers": numbers, "time": numbers[-1]})
            continue
        match = LABEL_LINE.match(line)
        if match and LABELS.match(match.group(3)):
            numbers = [float(value) for value in match.group(1).split()]
            if not numbers:
                raise ReportError(f"{where}: no time on: {line}")
            current["lines"].append({"label": match.group(3), "time": numbers[-1]})
            continue
        raise ReportError(f"{where}: unread line: {line}")
    for record in paths:
        summarize(record)
    return paths


def label_index(lines, pattern, start=0):
    for index in range(start, len(lines)):
        if re.match(pattern, lines[index].get("label", "")):
            return index
    return None


def summarize(record):
    """Slack, endpoint pin, data path delay, stages and clock latencies, in ns."""
    lines = record["lines"]
    where = record["where"]
    arrival = label_index(lines, "data arrival time")
    slack = label_index(lines, r"slack \(")
    if arrival is None or slack is None or "end" not in record:
        raise ReportError(f"{where}: path without arrival, slack or endpoint")
    record["slack"] = lines[slack]["time"]
    record["end_pin"] = lines[arrival - 1].get("pin")

    # Launch side: the data starts after the start register's clock pin, or
    # at the input delay of a port.
    launch_edge = label_index(lines, EDGE)
    if launch_edge is not None and launch_edge > arrival:
        launch_edge = None
    external = label_index(lines, "input external delay")
    if external is not None and external < arrival:
        origin = external
        launch_pin = external - 1
    else:
        first_output = next((index for index in range(arrival)
                             if lines[index].get("pin", "").startswith(record["start"] + "/")
                             and len(lines[index]["numbers"]) == 5), None)
        if not first_output:
            raise ReportError(f"{where}: no output of startpoint {record['start']}")
        origin = launch_pin = first_output - 1
    record["data_delay"] = lines[arrival]["time"] - lines[origin]["time"]
    record["stages"] = sum(1 for line in lines[origin + 1:arrival]
                           if "pin" in line and line["cell"] not in ("in", "out")
                           and len(line["numbers"]) == 5)
    if launch_edge is None or "pin" not in lines[launch_pin]:
        record["launch_clock"] = None
    else:
        record["launch_clock"] = lines[launch_pin]["time"] - lines[launch_edge]["time"]

    # Capture side: the last pin before the uncertainty or the check
    capture_edge = label_index(lines, EDGE, arrival + 1)
    pins = [index for index in range(capture_edge or slack, slack) if "pin" in lines[index]]
    if capture_edge is None or not pins:
        record["capture_clock"] = None
    else:
        record["capture_clock"] = lines[pins[-1]]["time"] - lines[capture_edge]["time"]


def read_slacks(path, side):
    """Every endpoint's worst slack from sign-off's timing facts, in ns."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise ReportError(f"{path}:{number}: unread slack line: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise ReportError(f"{path}:{number}: unread slack: {line}") from None
        if fields[1] == side:
            rows.append({"role": fields[2], "slack": slack, "end": fields[5], "start": fields[6]})
    if not rows:
        raise ReportError(f"{path}: no {side} slack")
    return sorted(rows, key=lambda row: row["slack"])


def worst(out, mode, corner, side, count):
    folder = out / "timing" / mode / corner
    report = folder / ("setup.rpt" if side == "max" else "hold.rpt")
    paths = read_paths(report)
    rows = read_slacks(folder / "sta.tsv", side)

    # Every reported path must be one of the endpoint slacks.
    for path in paths:
        match = [row for row in rows if row["end"] == path["end_pin"]
                 and abs(row["slack"] - path["slack"]) < 6e-5]
        if not match:
            raise ReportError(f"{path['where']}: {path['end_pin']} at {path['slack']} ns "
                              f"is not in {folder / 'sta.tsv'}")
        path["row"] = id(match[0])
    detail = {path["row"]: path for path in paths}
    groups = [path.get("group") for path in paths]
    size = max((groups.count(group) for group in set(groups)), default=0)
    return [(row, detail.get(id(row))) for row in rows[:count]], size


def picoseconds(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def table(rows):
    headers = ["Start", "End", "Slack (ps)", "Data path (ps)", "Stages",
               "Launch clock (ps)", "Capture clock (ps)"]
    body = []
    for row, path in rows:
        body.append([row["start"], row["end"], picoseconds(row["slack"])]
                    + ([picoseconds(path["data_delay"]), str(path["stages"]),
                        picoseconds(path["launch_clock"]), picoseconds(path["capture_clock"])]
                       if path else ["-"] * 4))
    widths = [max(len(line[column]) for line in [headers] + body) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for line in body:
        lines.append(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run as reStructuredText tables.")
    parser.add_argument("out", type=Path, help="sign-off output folder, as build/signoff/mxu")
    parser.add_argument("--run", required=True, help="run name for the captions, as r08")
    parser.add_argument("--slow", default="SS", help="slow corner (default SS)")
    parser.add_argument("--fast", default="FF", help="fast corner (default FF)")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--output", type=Path, help="file to write, default standard output")
    arguments = parser.parse_args()

    timing = arguments.out / "timing"
    modes = sorted(folder.name for folder in timing.iterdir() if folder.is_dir()) if timing.is_dir() else []
    if not modes:
        print(f"worst_paths: no mode under {timing}", file=sys.stderr)
        return 1

    text = []
    group_size = 0
    try:
        for mode in modes:
            for side, corner, check in (("max", arguments.slow, "setup"), ("min", arguments.fast, "hold")):
                rows, size = worst(arguments.out, mode, corner, side, arguments.count)
                group_size = max(group_size, size)
                text.append(textwrap.fill(f"The table gives the {len(rows)} worst {check} paths of "
                                          f"mode {mode} at {corner} in sign-off run {arguments.run}.", 78))
                text.append("")
                text.extend(table(rows))
                text.append("")
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    note = (f"Slack is sign-off's, for each path's endpoint. Sign-off's path reports hold at most "
            f"{group_size} paths of each path group, and a dash marks a path that they leave out. "
            "They list cell outputs only, so each stage's delay holds its cell and the wire into it, "
            "and cell and wire delays are not given apart. The data path runs from the start "
            "register's clock pin, or from the port after its input delay, to the endpoint. Launch "
            "and capture clock are the latencies at the clock pins (for a port, at the register that "
            "its delay counts from), and a dash there marks a bound set without clock latency.")
    text.append(textwrap.fill(note, 78))
    result = "\n".join(text) + "\n"
    if arguments.output:
        arguments.output.write_text(result)
    else:
        sys.stdout.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
