#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

NETS = ("VDD", "VSS")
MACRO_COUNT = 28
PEAK_FACTOR = 1.25
DROP_LIMIT_PCT = 3.0
SUPPLY_VOLTS = 0.7

FIELD = re.compile(r"^(Net|Corner|Total power|Supply voltage|Worstcase voltage|Average voltage|Average IR drop|"
                   r"Worstcase IR drop|Percentage drop)\s*:\s*(\S+)")
MACROS = re.compile(r"^mbist macros: (\d+)$")


def read_log(path):
    reports, report, macros, unread = {}, None, None, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("########## IR report"):
            report = {}
            continue
        if line.startswith("######") and report is not None:
            if "Net" in report:
                reports.setdefault(report["Net"], []).append(report)
            report = None
            continue
        if report is not None:
            found = FIELD.match(line)
            if found:
                report[found.group(1)] = found.group(2)
            else:
                unread.append(f"{path}:{number}: unread line in an IR report {line!r}")
            continue
        found = MACROS.match(line)
        if found:
            macros = int(found.group(1))
    return reports, macros, unread


def check(path):
    failed = []

    def line(key, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {key}: {text}")
        if not passed:
            failed.append(key)

    if not path.is_file():
        line("log", False, f"{path} is missing")
        return failed
    reports, macros, unread = read_log(path)
    for text in unread:
        line("log", False, text)
    line("macros", macros == MACRO_COUNT, f"{macros} macros at test power, expected {MACRO_COUNT}")
    for net in NETS:
        found = reports.get(net, [])
        if len(found) != 1:
            line(f"drop_{net}", False, f"{net}: {len(found)} IR reports, expected one")
            continue
        report = found[0]
        try:
            drop = float(report["Worstcase IR drop"])
            power = float(report["Total power"])
        except (KeyError, ValueError):
            line(f"drop_{net}", False, f"{net}: no worst-case drop or total power in its report")
            continue
        scaled = 100 * drop * PEAK_FACTOR / SUPPLY_VOLTS
        line(f"drop_{net}", scaled <= DROP_LIMIT_PCT,
             f"{net}: {1000 * drop:.1f} mV at {1000 * power:.0f} mW, {scaled:.2f}% at {PEAK_FACTOR:g} times that power, "
             f"limit {DROP_LIMIT_PCT:g}%")
    return failed


def self_test(cases):
    expected = set((cases / "expected_failures.txt").read_text().split())
    failed = set(check(cases / "ir_mbist.log"))
    if failed != expected:
        print(f"self-test: failed {' '.join(sorted(failed))}, expected {' '.join(sorted(expected))}")
        return 1
    print(f"self-test: the bad case failed on {len(failed)} items, as it must")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=pathlib.Path, nargs="?")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(pathlib.Path("tests/cases/ir_bad"))
    if arguments.log is None:
        parser.error("give the log of the drop analysis")
    failed = check(arguments.log)
    print(f"ir: {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
