#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01
KINDS = {"setup": "input", "hold": "input", "max": "output", "min": "output"}
GROUPS = {
    "north inputs": (re.compile(r"(deq_|bklg_|elig_ready)"), "input"),
    "north outputs": (re.compile(r"(deq_ready|elig_valid|elig_data)"), "output"),
    "ring inputs": (re.compile(r"ring_in_"), "input"),
    "ring outputs": (re.compile(r"ring_out_"), "output"),
}
SELF_TEST = pathlib.Path("tests/cases/views_bad")


def write_wrapper(netlist, out, top):
    text = netlist.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{netlist}: no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*[^;]+;)", module.group(2), re.M)
    if not names or not declarations:
        raise ValueError(f"{netlist}: module {top} has no ports")
    lines = [f"module {top}_view({', '.join(names)});"]
    lines += [f"  {declaration.strip()}" for declaration in declarations]
    lines.append(f"  {top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines += ["  );", "endmodule", ""]
    out.write_text("\n".join(lines))
    print(f"views check: wrapper of {len(names)} ports in {out}")


def read_report(path):
    """Figures by (kind, port), insertion by clock, and the problems met while reading."""
    figures = {}
    insertion = {}
    problems = []
    if not path.exists():
        return figures, insertion, [f"{path}: no report"]
    insertion["derated"] = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            numbers = [None if word == "none" else float(word) for word in words[2:]]
        except ValueError:
            numbers = []
        if words == ["end"]:
            ended = True
        elif len(words) == 3 and words[0] == "clock":
            continue
        elif len(words) == 3 and words[0] in KINDS and len(numbers) == 1:
            figures[(words[0], words[1])] = numbers[0]
        elif len(words) == 4 and words[0] == "insertion" and len(numbers) == 2 and None not in numbers:
            insertion[words[1]] = tuple(numbers)
        elif words[0:1] == ["insertion"] and words[2:] == ["none"]:
            insertion[words[1]] = None
        elif len(words) == 4 and words[0] == "derated" and len(numbers) == 2 and None not in numbers:
            insertion["derated"][words[1]] = tuple(numbers)
        else:
            problems.append(f"{path}:{number}: unparsed line: {line!r}")
    if not ended:
        problems.append(f"{path}: cut off before its end line")
    if not figures:
        problems.append(f"{path}: no port figures")
    return figures, insertion, problems


def allowed(reference):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))


def compare(flat_path, view_path, quiet=False):
    """Ports whose view figure is off the flat one, or that can't be judged."""
    flat, flat_insertion, problems = read_report(flat_path)
    view, view_insertion, view_problems = read_report(view_path)
    problems += view_problems
    failed = {}
    largest = []

    def fail(port, reason, difference=None):
        failed.setdefault(port, []).append(reason)
        if difference is not None and (not largest or abs(difference) > abs(largest[1])):
            largest[:] = [port, difference]

    for group, (pattern, direction) in GROUPS.items():
        kinds = [kind for kind, side in KINDS.items() if side == direction]
        ports = sorted({port for kind, port in flat if kind in kinds and pattern.match(port)})
        if not ports:
            problems.append(f"{flat_path}: no {group}")
        for kind in kinds:
            worst = None
            for port in ports:
                reference = flat.get((kind, port))
                value = view.get((kind, port))
                if reference is None or value is None:
                    fail(port, f"{kind}: no figure ({'flat' if reference is None else 'view'})")
                    continue
                difference = value - reference
                if abs(difference) > allowed(reference):
                    # a larger figure is the safe side, except for the earliest output change
                    tighter = (difference < 0) if kind == "min" else (difference > 0)
                    fail(port, f"{kind} {value:.1f} ps in the view, {reference:.1f} flat ({difference:+.1f}, "
                               f"{'tighter' if tighter else 'looser'})", difference)
                if worst is None or abs(difference) > abs(worst[1]):
                    worst = (port, difference, reference)
            if worst and not quiet:
                print(f"note  {group} {kind}: largest difference {worst[1]:+.2f} ps at {worst[0]} "
                      f"(flat {worst[2]:.1f} ps, {len(ports)} ports)")
    extra = sorted({port for _, port in view} - {port for _, port in flat})
    if extra:
        problems.append(f"{view_path}: ports not in the flat report: {' '.join(extra[:8])}")

    for clock in ("clk", "ring_clk"):
        reference = flat_insertion.get(clock)
        value = view_insertion.get(clock)
        if clock == "clk" and (reference is None or value is None):
            fail(clock, f"insertion: no figure ({'flat' if reference is None else 'view'})")
            continue
        if reference is None:
            problems.append(f"{flat_path}: no insertion of {clock}")
            continue
        if value is None:
            if not quiet:
                print(f"note  the view carries no insertion of {clock}")
            continue
        derated = flat_insertion.get("derated", {}).get(clock)
        for label, early_late in (("early", 0), ("late", 1)):
            difference = value[early_late] - reference[early_late]
            if not quiet:
                print(f"note  insertion of {clock}, {label}: {value[early_late]:.2f} ps in the view, "
                      f"{reference[early_late]:.2f} flat ({difference:+.2f})"
                      + (f", {derated[early_late]:.2f} flat with the derate" if derated else ""))
            if abs(difference) > allowed(reference[early_late]):
                fail(clock, f"{label} insertion {value[early_late]:.1f} ps in the view, "
                            f"{reference[early_late]:.1f} flat ({difference:+.1f})", difference)
    return failed, problems, largest


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def read_listed(path):
    # open misses of this check in the pending list, one port a row under the key views_PORT
    listed = {}
    if path and path.exists():
        for line in path.read_text().splitlines():
            words = line.split(maxsplit=1)
            if words and words[0].startswith("views_"):
                listed[words[0][len("views_"):]] = words[1] if len(words) > 1 else ""
    return listed


def judge(pairs, pending=None):
    listed = read_listed(pending)
    status = 0
    failing = set()
    for flat_path, view_path in pairs:
        failed, problems, _ = compare(flat_path, view_path)
        failing |= set(failed)
        for problem in problems:
            print(f"FAIL  {problem}")
        for port in sorted(failed):
            if port in listed:
                print(f"open  {port}: {'; '.join(failed[port])}, listed in {pending}")
            else:
                print(f"FAIL  {port}: {'; '.join(failed[port])}")
        unlisted = [port for port in failed if port not in listed]
        verdict = "FAIL" if unlisted or problems else "PASS"
        figures = sum(len(reasons) for reasons in failed.values())
        print(f"{verdict}  {view_path.name} against {flat_path.name}: {plural(len(failed), 'port')} off "
              f"({plural(figures, 'figure')}, {len(failed) - len(unlisted)} of them listed), "
              f"{plural(len(problems), 'problem')}")
        status |= verdict == "FAIL"
    for port in sorted(set(listed) - failing):
        print(f"FAIL  {port} is listed in {pending} but agrees at every corner, so its row must go")
        status = 1
    return status


def expect_failure(flat_path, view_path, ports):
    failed, problems, largest = compare(flat_path, view_path, quiet=True)
    if problems:
        print(f"self-test: {view_path.name} could not be judged: {problems[0]}")
        return 1
    missing = [port for port in ports if port not in failed]
    if not failed or missing:
        print(f"self-test: {view_path.name} passed at {' '.join(missing) or 'every port'}, "
              f"where it must fail")
        return 1
    shown = " ".join(sorted(failed)[:6]) + (" ..." if len(failed) > 6 else "")
    worst = f", largest difference {largest[1]:+.1f} ps at {largest[0]}" if largest else ""
    print(f"self-test: {view_path.name} against {flat_path.name} failed at {len(failed)} ports ({shown}){worst}, "
          "as it must")
    return 0


def self_test():
    # each bad report must fail against the good flat one, and the good pair must pass
    flat = SELF_TEST / "flat.rpt"
    cases = {
        "good.rpt": 0,
        "shifted.rpt": 1,
        "unparsed.rpt": 1,
        "no_figure.rpt": 1,
        "cut.rpt": 1,
        "absent.rpt": 1,
    }
    wrong = 0
    for name, expected in cases.items():
        failed, problems, _ = compare(flat, SELF_TEST / name, quiet=True)
        got = 1 if failed or problems else 0
        if got != expected:
            wrong += 1
            print(f"self-test: {name} {'failed' if got else 'passed'}, which it must not")
    # a listed port that fails stays open, and a listed port that agrees must fail the check
    pending = SELF_TEST / "pending"
    if judge([(flat, SELF_TEST / "shifted.rpt")], pending) != 0:
        wrong += 1
        print("self-test: the shifted report failed with its port listed, which it must not")
    if judge([(flat, SELF_TEST / "good.rpt")], pending) != 1:
        wrong += 1
        print("self-test: a listed port that agrees passed, which it must not")
    if wrong:
        return 1
    print(f"self-test: {len(cases) - 1} bad reports failed and the good one passed, and the pending list's rows were judged")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrapper", nargs=2, type=pathlib.Path, metavar=("NETLIST", "OUT"))
    parser.add_argument("--flat", type=pathlib.Path, action="append")
    parser.add_argument("--view", type=pathlib.Path, action="append")
    parser.add_argument("--expect-failure-at", nargs="+", metavar="PORT",
                        help="the view must fail, at least at these ports")
    parser.add_argument("--top", default="rrb")
    parser.add_argument("--pending", type=pathlib.Path, help="a pending list whose views_PORT rows are open misses")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.wrapper:
        try:
            write_wrapper(*arguments.wrapper, arguments.top)
        except (OSError, ValueError) as error:
            print(f"views check: {error}")
            return 1
        return 0
    if not arguments.flat or not arguments.view:
        print("views check: name --flat and --view")
        return 1
    if len(arguments.flat) != len(arguments.view):
        print("views check: give a --view for each --flat")
        return 1
    if arguments.expect_failure_at:
        return expect_failure(arguments.flat[0], arguments.view[0], arguments.expect_failure_at)
    return judge(list(zip(arguments.flat, arguments.view)), arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
