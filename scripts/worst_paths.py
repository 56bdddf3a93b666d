#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py  Worst timing paths of a sign-off report, by part
# ----------------------------------------------------------------------------
"""Reads the full-clock path reports that the sign-off command writes
(timing/MODE/CORNER/setup.rpt or hold.rpt) and prints the worst paths as a
reStructuredText table: start, end, slack, data delay, SRAM delay and clock
skew in ps. The report folds each net's delay into the line of the cell it
drives, so cells and wires are given together. Skew is the launch clock's
latency less the capture clock's, both derated, net of the reconvergence
pessimism that the report gives back: positive skew costs setup, negative
skew costs hold."""

import argparse
import re
import sys

MACRO_PATTERN = re.compile(r"\((fakeram\S*)\)")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def split_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    return paths


def short_name(name):
    return name.replace("$_", " ").split(" ")[0]


def parse_line(line):
    """Numbers at the start of a report line, its edge and its description."""
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    edge = None
    if tokens and tokens[0] in ("^", "v"):
        edge = tokens.pop(0)
    return numbers, edge, " ".join(tokens)


def parse_path(lines):
    path = {"start": None, "end": None, "group": None, "slack": None,
            "launch": None, "capture": None, "cell": 0.0, "wire": 0.0,
            "sram": 0.0, "port": 0.0, "check": 0.0, "pessimism": 0.0}
    section = "launch"
    edge_time = 0.0
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = short_name(line.split(":", 1)[1].strip().split(" (")[0])
            continue
        if line.startswith("Endpoint:"):
            path["end"] = short_name(line.split(":", 1)[1].strip().split(" (")[0])
            continue
        if line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
            continue
        if (line.startswith(("Path Type", "Fanout", "---")) or not line.strip()
                or line.lstrip().startswith("(")):
            continue
        numbers, edge, text = parse_line(line)
        if not numbers:
            fail(f"unparsed line: {line.strip()}")
        if text.startswith("slack"):
            path["slack"] = numbers[0]
            continue
        if text in ("data arrival time", "data required time"):
            if text == "data required time" and section == "data":
                section = "capture"
            continue
        if text.startswith("clock ") and text.endswith("edge)"):
            edge_time = numbers[-1]
            if section == "data":
                section = "capture"
            continue
        if text.startswith("library") or text in ("clock uncertainty", "output external delay"):
            path["check"] += abs(numbers[-2])
            continue
        if text == "clock reconvergence pessimism":
            path["pessimism"] = abs(numbers[-2])
            continue
        if text in ("clock source latency", "clock network delay (propagated)",
                    "clock network delay (ideal)", "max_delay", "min_delay"):
            continue
        if text == "input external delay":
            section = "data"
            path["launch"] = 0.0
            path["port"] += numbers[-2]
            continue
        if len(numbers) not in (3, 5) or edge is None:
            fail(f"unparsed line: {line.strip()}")
        delay, time = numbers[-2], numbers[-1]
        pin = text.split(" ")[0]
        if section == "launch":
            if pin.endswith(("/CLK", "/clk")):
                path["launch"] = time - edge_time
                section = "data"
            continue
        if section == "capture":
            if pin.endswith(("/CLK", "/clk")):
                path["capture"] = time - edge_time
            continue
        if text.endswith("(in)") or text.endswith("(out)"):
            path["wire"] += delay
        elif MACRO_PATTERN.search(text) and len(numbers) == 5:
            path["sram"] += delay
        elif len(numbers) == 5:
            path["cell"] += delay
        else:
            path["wire"] += delay
    for key in ("start", "end", "group", "slack"):
        if path[key] is None:
            fail(f"path without {key}: {lines[0]}")
    return path


def dominant(path, side):
    """The part that costs the path most: for setup the largest delay, for
    hold a later capture clock against the check's own time."""
    skew = None
    if path["launch"] is not None and path["capture"] is not None:
        # the pessimism given back counts against the skew it came from
        given_back = path["pessimism"] if side == "setup" else -path["pessimism"]
        skew = path["launch"] - path["capture"] - given_back
    if side == "setup":
        parts = {"cells and wires": path["cell"] + path["wire"] + path["port"],
                 "SRAM": path["sram"], "clock skew": skew or 0.0}
    else:
        parts = {"clock skew": -(skew or 0.0), "hold time and uncertainty": path["check"]}
    return max(parts, key=parts.get), skew


def main():
    parser = argparse.ArgumentParser(description="Worst paths of a sign-off path report")
    parser.add_argument("report", help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--side", choices=["setup", "hold"], required=True)
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {arguments.report}: {error}")
    paths = [parse_path(lines) for lines in split_paths(text)]
    if not paths:
        fail(f"no path in {arguments.report}")
    paths.sort(key=lambda path: path["slack"])

    rows = []
    for path in paths[:arguments.count]:
        part, skew = dominant(path, arguments.side)
        rows.append([
            path["start"], path["end"], f"{path['slack'] * 1000:+.1f}",
            f"{(path['cell'] + path['wire'] + path['port']) * 1000:.0f}",
            f"{path['sram'] * 1000:.0f}",
            "" if skew is None else f"{skew * 1000:+.0f}", part])
    header = ["Start", "End", "Slack", "Data", "SRAM", "Skew", "Costs most"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
