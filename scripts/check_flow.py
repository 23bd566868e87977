#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import sys

FIGURES = ("setup_wns_ps", "hold_wns_ps", "setup_tns_ps", "router_violations")
# an ECO stage adds its changes and the slew of the north inputs' buffers against its bound
ECO_FIGURES = ("north_input_slew_ps", "north_input_slew_limit_ps", "cells_added", "cells_removed", "cells_resized",
               "cells_moved", "nets_touched")


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in FIGURES + ECO_FIGURES:
            raise ValueError(f"{path}:{number}: unreadable line: {line!r}")
        figures[words[0]] = float(words[1])
    required = FIGURES + (ECO_FIGURES if any(name in figures for name in ECO_FIGURES) else ())
    missing = [name for name in required if name not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return figures


def read_pending(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def misses(figures):
    found = []
    if figures["setup_wns_ps"] < 0:
        found.append(("flow_setup", f"setup slack {figures['setup_wns_ps']} ps"))
    if figures["hold_wns_ps"] < 0:
        found.append(("flow_hold", f"hold slack {figures['hold_wns_ps']} ps"))
    if figures["router_violations"] > 0:
        found.append(("flow_router", f"{int(figures['router_violations'])} router violations"))
    if figures.get("north_input_slew_ps", 0.0) > figures.get("north_input_slew_limit_ps", 0.0):
        found.append(("flow_north_slew", f"north input buffer slew {figures['north_input_slew_ps']} ps "
                      f"over the bound of {figures['north_input_slew_limit_ps']} ps"))
    return found


def check(summary, pending):
    figures = read_summary(summary)
    keys = read_pending(pending)
    failed = 0
    for key, text in misses(figures):
        if listed(key, keys):
            print(f"open  {key}: {text}, listed in {pending}")
        else:
            print(f"FAIL  {key}: {text}, not listed in {pending}")
            failed += 1
    print(f"flow check: {', '.join(f'{k} {v:g}' for k, v in figures.items())}")
    return failed


def self_test(cases):
    # the bad cases have negative setup slack and router violations that the pending file does not
    # list, and an ECO whose north input buffers drive a slew over its bound
    failed = 0
    for summary, expected in (("5_route.summary", 2), ("6_eco1.summary", 1)):
        if check(cases / summary, cases / "pending") != expected:
            print(f"self-test: the bad case {summary} was not caught")
            failed += 1
        else:
            print(f"self-test: the bad case {summary} failed, as it must")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", nargs="?", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(pathlib.Path("tests/cases/flow_bad"))
    if arguments.summary is None or not arguments.summary.exists():
        print(f"flow check: no summary at {arguments.summary}")
        return 1
    try:
        return 1 if check(arguments.summary, arguments.pending) else 0
    except ValueError as error:
        print(f"flow check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
