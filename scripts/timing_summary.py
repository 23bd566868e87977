#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+(.*\S)\s*$")
CELL = re.compile(r"^[v^] (\S+/\S+) \((\S+)\)$")


def fail(message):
    print(f"timing-summary: {message}", file=sys.stderr)
    sys.exit(1)


def ps(value):
    return f"{value * 1000:+.1f}" if value < 0 or value > 0 else "0.0"


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as report:
        text = report.read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = [parse_path(path, block) for block in blocks if block.lstrip().startswith("Startpoint: ")]
    if not paths:
        fail(f"{path} holds no path")
    return paths


def parse_path(path, block):
    start = re.search(r"^Startpoint: (\S+)(?: \((.*?)\))?", block, re.M)
    end = re.search(r"^Endpoint: (\S+)(?: \((.*?)\))?", block, re.M)
    group = re.search(r"^Path Group: (.*)$", block, re.M)
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and group and slack) or "data arrival time" not in block:
        fail(f"{path}: a path without its start, end, group, arrival or slack")
    launch, capture = [], []
    rows = launch
    for line in block.splitlines():
        if line.rstrip().endswith("data arrival time"):
            rows = capture
            continue
        found = ROW.match(line)
        if found:
            rows.append((float(found.group(4)), float(found.group(5)), found.group(6)))
    if not launch or not capture:
        fail(f"{path}: the path to {end.group(1)} has no launch or capture rows")

    # the data path starts at the start register's clock pin or after the input delay
    source = None
    for index, (delay, time, text) in enumerate(launch):
        if text.endswith("input external delay") or text.startswith(("^ " + start.group(1) + "/", "v " + start.group(1) + "/")):
            source = index
            break
    if source is None:
        fail(f"{path}: cannot find the start {start.group(1)} in its path")
    edge = launch[0][1]
    clock_at_start = launch[source][1] - edge
    external = 0.0
    if launch[source][2].endswith("input external delay"):
        clock_at_start = launch[source - 1][1] - edge
        external = launch[source][0]
    cells = [(delay, CELL.match(text)) for delay, _, text in launch[source + 1:]]
    cells = [(delay, found.group(2), found.group(1)) for delay, found in cells if found]
    data = launch[-1][1] - launch[source][1]
    largest = max(cells[:-1] or cells, key=lambda cell: cell[0])

    capture_edge = capture[0][1]
    end_pin = next((row for row in capture if row[2].startswith(("^ " + end.group(1) + "/", "v " + end.group(1) + "/"))), None)
    clock_at_end = (end_pin[1] - capture_edge) if end_pin else 0.0
    margin = sum(delay for delay, _, text in capture
                 if text in ("clock uncertainty", "clock reconvergence pessimism") or text.startswith("library "))
    check = re.search(r"^\s*[-\d.]+\s+[-\d.]+\s+library (\w+ \w+)", block, re.M)
    return {
        "start": start.group(1), "start_kind": start.group(2) or "", "end": end.group(1),
        "end_kind": end.group(2) or "", "group": group.group(1), "slack": float(slack.group(1)),
        "clock_at_start": clock_at_start, "external": external, "data": data, "cells": len(cells) - 1,
        "largest": largest, "clock_at_end": clock_at_end, "margin": margin,
        "check": check.group(1) if check else "",
    }


def read_slacks(path, side):
    if not os.path.isfile(path):
        fail(f"no slack table {path}")
    slacks = []
    with open(path) as table:
        for line in table:
            if not line.startswith("slack\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) < 6:
                fail(f"{path}: cannot read the line '{line.strip()}'")
            if words[1] == side:
                slacks.append((float(words[4]), words[5], words[2]))
    if not slacks:
        fail(f"{path} has no {side} slack of any endpoint")
    return slacks


def literal(text):
    return f"``{text}``"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="worst paths and endpoints of a sign-off run, in reStructuredText")
    parser.add_argument("timing", help="the sign-off's timing folder")
    parser.add_argument("--config", default="signoff/rrb.toml", help="sign-off configuration, for its modes")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--run", default="")
    parser.add_argument("--endpoints", type=int, default=10)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.config):
        fail(f"no configuration {arguments.config}")
    with open(arguments.config, "rb") as config:
        modes = [mode["name"] for mode in tomllib.load(config).get("mode", [])]
    if not modes:
        fail(f"{arguments.config} names no mode")
    views = [(mode, corner) for mode in modes for corner in arguments.corners.split()]
    for mode, corner in views:
        folder = os.path.join(arguments.timing, mode, corner)
        if not os.path.isdir(folder):
            fail(f"no folder {folder} for mode {mode} at {corner}")

    lines = []
    title = f"Sign-off timing of run {arguments.run}" if arguments.run else "Sign-off timing"
    lines += [title, "~" * len(title), ""]
    lines.append(f"From the sign-off's path reports and endpoint slacks of {len(modes)} modes "
                 f"({', '.join(modes)}) at {', '.join(arguments.corners.split())}. Times in ps.")
    lines.append("")

    worst = {}
    endpoints = {}
    for side, report in (("max", "setup.rpt"), ("min", "hold.rpt")):
        for mode, corner in views:
            folder = os.path.join(arguments.timing, mode, corner)
            for path in read_paths(os.path.join(folder, report)):
                if side not in worst or path["slack"] < worst[side][0]["slack"]:
                    worst[side] = (path, f"{mode} {corner}")
            for slack, pin, role in read_slacks(os.path.join(folder, "sta.tsv"), side):
                key = (side, pin)
                if key not in endpoints or slack < endpoints[key][0]:
                    endpoints[key] = (slack, role, [f"{mode} {corner}"])
                elif slack == endpoints[key][0]:
                    endpoints[key][2].append(f"{mode} {corner}")

    rows = []
    for side, label in (("max", "setup"), ("min", "hold")):
        path, view = worst[side]
        start = literal(path["start"]) + (" (port)" if "input port" in path["start_kind"] else "")
        launch = f"{ps(path['clock_at_start'])[1:]}" + (f" + {ps(path['external'])[1:]} input" if path["external"] else "")
        delay, master, pin = path["largest"]
        cells = f"{path['cells']} cell" + ("" if path["cells"] == 1 else "s")
        data = f"{ps(path['data'])[1:]} in {cells}, largest {master} {ps(delay)[1:]}"
        rows.append((label, view, path["group"], start, literal(path["end"]), launch, data,
                     ps(path["clock_at_end"])[1:], ps(path["margin"]), ps(path["slack"])))
    lines += table(("Check", "View", "Group", "Start", "End", "Clock at start", "Data path", "Clock at end",
                    "Margins", "Slack"), rows)
    lines.append("")
    lines.append("Margins are the uncertainty, the pessimism removed and the library setup or hold time.")
    lines.append("")

    for side, label in (("max", "setup"), ("min", "hold")):
        ranked = sorted(((value[0], pin, value[1], value[2]) for (kind, pin), value in endpoints.items() if kind == side))
        if len(ranked) < arguments.endpoints:
            fail(f"only {len(ranked)} {label} endpoints in the slack tables")
        rows = [(str(rank + 1), literal(pin), role, ", ".join(where[:3]) + (" and more" if len(where) > 3 else ""), ps(slack))
                for rank, (slack, pin, role, where) in enumerate(ranked[:arguments.endpoints])]
        lines.append(f"The {arguments.endpoints} worst {label} endpoints over all views:")
        lines.append("")
        lines += table(("Rank", "Endpoint", "Check", "Worst in", "Slack"), rows)
        lines.append("")
    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
