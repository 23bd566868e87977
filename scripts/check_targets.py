#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "fast")
INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0
HOLD_LIMIT_PCT = 7.0
SLVT_LIMIT_PCT = 28.0

HOLD_LINE = re.compile(r"^hold buffers: ([0-9.]+) um2 of ([0-9.]+) um2 of cells")
AREA_LINE = re.compile(r"^Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization")
CELL_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = ("fakeregfile_128x64", "fakeram7_128x64")


class Report:
    def __init__(self):
        self.failed = []

    def line(self, key, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {key}: {text}")
        if not passed:
            self.failed.append(key)


def read_clock(path, report):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            mode, corner, early, late, skew = words
            figures.setdefault((mode, corner), []).append((float(early), float(late), float(skew)))
        except ValueError:
            report.line(f"clock_line_{number}", False, f"{path}:{number}: unreadable line {line!r}")
    for key in sorted(set(figures) - {(mode, corner) for mode in MODES for corner in CORNERS}):
        report.line(f"clock_{key[0]}_{key[1]}", False, f"{path}: unknown mode or corner {key[0]} {key[1]}")
    return figures


def check_clock(path, report):
    figures = read_clock(path, report)
    for mode in MODES:
        for corner in CORNERS:
            found = figures.get((mode, corner), [])
            if len(found) != 1:
                text = "missing" if not found else f"given {len(found)} times"
                report.line(f"insertion_{mode}_{corner}", False, f"clk in {mode} mode at {corner}: {text}")
                report.line(f"skew_{mode}_{corner}", False, f"clk in {mode} mode at {corner}: {text}")
                continue
            early, late, skew = found[0]
            report.line(f"insertion_{mode}_{corner}", late <= INSERTION_LIMIT_PS,
                        f"clk in {mode} mode at {corner}: {early:.1f} to {late:.1f} ps, limit {INSERTION_LIMIT_PS:g} ps")
            report.line(f"skew_{mode}_{corner}", skew <= SKEW_LIMIT_PS,
                        f"clk in {mode} mode at {corner}: {skew:.1f} ps, limit {SKEW_LIMIT_PS:g} ps")


def check_hold(path, report):
    hold = area = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("hold buffers:"):
            match = HOLD_LINE.match(line)
            hold = (float(match.group(1)), float(match.group(2))) if match else "unreadable"
        elif line.startswith("Design area"):
            match = AREA_LINE.match(line)
            area = float(match.group(1)) if match else "unreadable"
    if not isinstance(hold, tuple) or not isinstance(area, float):
        missing = [name for name, value in (("hold buffers", hold), ("design area", area)) if not isinstance(value, (tuple, float))]
        report.line("hold_buffers", False, f"{path}: {' and '.join(missing)} line missing or unreadable")
        return
    hold_area, cell_area = hold
    if cell_area <= 0 or cell_area > area:
        report.line("hold_buffers", False, f"{path}: {cell_area:g} um2 of cells against a design area of {area:g} um2")
        return
    share = 100 * hold_area / cell_area
    report.line("hold_buffers", share < HOLD_LIMIT_PCT,
                f"{hold_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of cells (design area {area:g} um2), "
                f"limit under {HOLD_LIMIT_PCT:g}%")


def check_slvt(path, report):
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = macros = 0
    unknown = set()
    for line in path.read_text().splitlines():
        match = CELL_LINE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell = match.group(1)
        flavour = STANDARD_CELL.search(cell)
        if cell in MACROS:
            macros += 1
        elif not flavour:
            unknown.add(cell)
        elif PHYSICAL_CELL.match(cell):
            physical += 1
        else:
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if unknown or not total:
        text = f"unknown cells {' '.join(sorted(unknown)[:5])}" if unknown else "no cells"
        report.line("slvt_share", False, f"{path}: {text}")
        return
    share = 100 * counts["SL"] / total
    report.line("slvt_share", share <= SLVT_LIMIT_PCT,
                f"{counts['SL']} of {total} logic instances, {share:.1f}% (LVT {counts['L']}, RVT {counts['R']}; "
                f"{physical} fill, decap and tap cells and {macros} macros not counted), limit {SLVT_LIMIT_PCT:g}%")


def check(clock, log, netlist):
    report = Report()
    for path, step in ((clock, check_clock), (log, check_hold), (netlist, check_slvt)):
        if path is None or not path.exists():
            report.line(step.__name__.replace("check_", ""), False, f"no file at {path}")
        else:
            step(path, report)
    return report.failed


def self_test(cases):
    expected = set((cases / "expected_failures.txt").read_text().split())
    failed = set(check(cases / "clock_modes.txt", cases / "route.log", cases / "netlist.v"))
    if failed != expected:
        print(f"self-test: failed {' '.join(sorted(failed))}, expected {' '.join(sorted(expected))}")
        return 1
    print(f"self-test: the bad case failed on {len(failed)} targets, as it must")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", type=pathlib.Path)
    parser.add_argument("--log", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(pathlib.Path("tests/cases/targets_bad"))
    failed = check(arguments.clock, arguments.log, arguments.netlist)
    print(f"targets: {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
