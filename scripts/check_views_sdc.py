#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

LITERAL_SDC = pathlib.Path(__file__).with_name("literal_sdc.tcl")
MESSAGE = re.compile(r"^\s*(warning|error)\b", re.I | re.M)
TEST_MODE = re.compile(r"^set_case_analysis ([01]) \[get_pins \{(u_tap\.test_mode\S*)\}\]$", re.M)


def plain(view):
    result = subprocess.run(["tclsh", str(LITERAL_SDC), "check", str(view)], capture_output=True, text=True)
    text = (result.stdout + result.stderr).strip()
    return result.returncode == 0 and "commands of plain SDC" in text, text


def canonical(path):
    """The constraints that write_sdc wrote, less its banner, once each and sorted. A session
    with both corners holds each macro library twice and writes its derate twice."""
    lines = pathlib.Path(path).read_text().splitlines()
    return sorted({line for line in lines if line.strip() and not line.startswith("#")})


def compare(view, written, options):
    mode = re.sub(r"^(method|misspelled|derate)_", "", pathlib.Path(view).name)
    reference = pathlib.Path(options.canonical) / f"canonical_{mode}"
    if not reference.is_file() or not written.is_file():
        return False, [f"no canonical constraints at {reference if not reference.is_file() else written}"]
    ours, theirs = canonical(written), canonical(reference)
    if ours == theirs:
        return True, [f"the same {len(ours)} constraints as the mode's own SDC with the helper on the layout"]
    missing = sorted(set(theirs) - set(ours))
    extra = sorted(set(ours) - set(theirs))
    lines = [f"{len(missing)} constraints of the mode's own SDC missing and {len(extra)} added"]
    lines += [f"  missing: {line[:160]}" for line in missing[:3]]
    lines += [f"  added: {line[:160]}" for line in extra[:3]]
    return False, lines


def read(view, options, log, written):
    """OpenSTA reads the view on the routed netlist with the libraries alone loaded."""
    environment = dict(os.environ, VIEW_SDC=str(view), VIEW_NETLIST=options.netlist, VIEW_CANONICAL=str(written))
    with open(log, "w") as handle:
        result = subprocess.run([options.sta, "-no_init", "-no_splash", "-exit", options.script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = pathlib.Path(log).read_text()
    marker = f"views-sdc: reading {view}\n"
    if marker not in text:
        return False, [f"the session ended with status {result.returncode} before it read the view"], 0
    earlier, text = text.split(marker, 1)
    messages = [line.strip() for line in text.splitlines() if MESSAGE.match(line)]
    finished = f"views-sdc: read {view}" in text
    if result.returncode != 0 or not finished:
        messages.append(f"the session ended with status {result.returncode}"
                        + ("" if finished else " before the view was read"))
    return not messages, messages, len(MESSAGE.findall(earlier))


def judge(view, options):
    name = pathlib.Path(view).name
    log = pathlib.Path(options.out) / (pathlib.Path(view).stem + ".log")
    written = pathlib.Path(options.out) / (pathlib.Path(view).stem + "_canonical.sdc")
    written.unlink(missing_ok=True)
    lint_ok, lint_text = plain(view)
    read_ok, messages, earlier = read(view, options, log, written)
    lines = [f"views-sdc: {name}: plain SDC" if lint_ok else lint_text]
    lines.append(f"views-sdc: {name}: OpenSTA read it with {len(messages)} warnings or errors "
                 f"({earlier} from the libraries and netlist before it), log in {log}")
    lines += [f"views-sdc:   {message}" for message in messages[:5]]
    same, notes = compare(view, written, options)
    lines.append(f"views-sdc: {name}: {notes[0]}")
    lines += [f"views-sdc: {note}" for note in notes[1:]]
    return lint_ok and read_ok and same, lines


def damaged(view, out):
    """Three copies of a good view: the test mode value from a method call, the test mode pin
    misspelled, and the early cell derate changed."""
    text = pathlib.Path(view).read_text()
    match = TEST_MODE.search(text)
    if not match:
        sys.exit(f"views-sdc: {view} has no case analysis on the test mode register")
    value, pin = match.groups()
    method = (f"set_case_analysis [expr {{[string match *N [[get_pins {{{pin}}}] port_name]] ? {value} : {1 - int(value)}}}] "
              f"[get_pins {{{pin}}}]")
    misspelled = f"set_case_analysis {value} [get_pins {{{pin.replace('test_mode', 'test_mod', 1)}}}]"
    copies = []
    for kind, line in (("method", method), ("misspelled", misspelled)):
        path = pathlib.Path(out) / f"{kind}_{pathlib.Path(view).name}"
        path.write_text(text[:match.start()] + line + text[match.end():])
        copies.append(path)
    derate = "set_timing_derate -early 0.95 -cell_delay\n"
    if derate not in text:
        sys.exit(f"views-sdc: {view} has no early cell derate of 0.95")
    path = pathlib.Path(out) / f"derate_{pathlib.Path(view).name}"
    path.write_text(text.replace(derate, derate.replace("0.95", "0.96"), 1))
    copies.append(path)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--canonical", required=True, help="folder of canonical_MODE.sdc from flow/reference_pins.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default="flow/views_sdc_check.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for path in options.views + [options.netlist, options.script]:
        if not os.path.isfile(path):
            print(f"views-sdc: no file {path}")
            return 1

    bad = [str(path) for path in damaged(options.views[0], options.out)]
    with concurrent.futures.ThreadPoolExecutor(options.threads) as pool:
        results = list(pool.map(lambda view: judge(view, options), options.views + bad))

    passed = failed = 0
    for view, (ok, lines) in zip(options.views + bad, results):
        print("\n".join(lines))
        expected = view not in bad
        if ok == expected:
            passed += 1
        else:
            failed += 1
        if not expected:
            print(f"views-sdc: {pathlib.Path(view).name} {'failed, as it must' if not ok else 'passed, and must not'}")
    print(f"views-sdc: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
