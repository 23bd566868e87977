#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["rtl/rrb_pkg.sv", "rtl/clock_gate.sv"]
DESIGN = ("rtl/class_state.sv", "class_state")
FORMS = [("tests/formal/class_bounds_registered.sv", "class_state_registered"),
         ("tests/formal/class_bounds_reference.sv", "class_state_reference")]
SYNTH = os.environ.get("SYNTH", "gatesyn")
EQUIV = os.environ.get("EQUIV", "eqcheck")
REAL_OUT = SHOWN_OUT = None
MUTATION = ("cap_less[s] = cap_next - refill_by[s];", "cap_less[s] = cap_next - refill_by[s] + 1;")


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def run(command, log_path, timeout, cwd=ROOT):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write("no result within %d s\n" % timeout)
            return None


def reference(source, top, folder, libs, timeout):
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, top + ".v")
    findings = os.path.join(folder, "findings.txt")
    command = ([SYNTH, "ref", "--top", top] + [word for lib in libs for word in ("--lib", lib)]
               + ["--findings", findings, "-o", output] + SOURCES + [source])
    status = run(command, os.path.join(folder, "ref.log"), timeout)
    if status != 0 or not os.path.exists(output):
        print("class-bounds: no reference of %s, see %s" % (source, shown(os.path.join(folder, "ref.log"))))
        return None
    with open(findings) as handle:
        if any(line.split()[:1] == ["stop"] for line in handle):
            print("class-bounds: gatesyn stopped on %s, see %s" % (source, shown(findings)))
            return None
    return output


def netlist(source, folder, libs, threads, timeout):
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, DESIGN[1] + ".v")
    command = ([SYNTH, "--top", DESIGN[1]] + [word for lib in libs for word in ("--lib", lib)]
               + ["--threads", str(threads), "--same-polarity", "-o", output] + SOURCES + [source])
    status = run(command, os.path.join(folder, "synth.log"), timeout)
    if status != 0 or not os.path.exists(output):
        print("class-bounds: synthesis of %s failed, see %s" % (source, shown(os.path.join(folder, "synth.log"))))
        return None
    return output


def shown(path):
    """The path as the make target names it, below build/ and not through its link."""
    return os.path.join(SHOWN_OUT, os.path.relpath(path, REAL_OUT))


def prove(work, name, golden, golden_top, candidate, libs, threads, wall):
    """True if eqcheck proves the netlist equal, False if it shows a difference, None otherwise."""
    golden = os.path.relpath(golden, work)
    candidate = os.path.relpath(candidate, work)
    lines = [
        "input_paths:",
        "  - %s" % quoted([golden, golden + ".boxes"]),
        "  - %s" % quoted([candidate, golden + ".boxes"]),
        "verilog_design1_top: '%s'" % golden_top,
        "verilog_design2_top: '%s'" % DESIGN[1],
        "liberty_files: %s" % quoted(libs),
        "coarse_cells: true",
        "golden_x: free",
        "clock: ['clk']",
        # The forms keep different registers, so these are left free. Every register of the three
        # forms is known after four cycles of rst and init_start, and states before the first init
        # are not compared.
        "mode: reset",
        "reset: {rst: 1, init_start: 1}",
        "reset_cycles: 4",
        # with the clock gates open every node register loads on each cycle, where the forms differ
        "constants: {scan_en: 0}",
        "threads: %d" % threads,
        "budget_wall_s: %d" % wall,
        "report_json: %s.json" % name,
        "log_file: %s.log" % name,
    ]
    with open(os.path.join(work, name + ".yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    start = time.time()
    status = run([EQUIV, "--config", name + ".yaml"], os.path.join(work, name + ".out"), wall + 300, cwd=work)
    seconds = time.time() - start
    with open(os.path.join(work, name + ".out")) as handle:
        verdicts = [line.strip() for line in handle if "Verdict:" in line]
    word = {0: "equal", 1: "different"}.get(status, "no answer (exit %s)" % status)
    print("class-bounds: %s: %s in %.0f s, see %s" % (name, word, seconds, shown(os.path.join(work, name + ".out"))))
    if status not in (0, 1):
        print("class-bounds: " + (verdicts[-1] if verdicts else "eqcheck gave no verdict"))
    return {0: True, 1: False}.get(status)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", default="build/class-bounds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    # eqcheck refuses a path through a symbolic link, and build/ may be one
    global REAL_OUT, SHOWN_OUT
    out = REAL_OUT = os.path.realpath(os.path.join(ROOT, args.out))
    SHOWN_OUT = args.out

    if not args.self_test:
        work = os.path.join(out, "proof")
        os.makedirs(work, exist_ok=True)
        # the forms are compared through one netlist, which must first equal its own rtl
        equal = False
        net = netlist(DESIGN[0], os.path.join(work, "net"), args.lib, args.threads, args.wall)
        own = reference(DESIGN[0], DESIGN[1], os.path.join(work, "ref_" + DESIGN[1]), args.lib, args.wall)
        if net and own:
            equal = prove(work, "netlist_against_rtl", own, DESIGN[1], net, args.lib, args.threads, args.wall)
        for source, top in FORMS:
            if not equal:
                break
            form = reference(source, top, os.path.join(work, "ref_" + top), args.lib, args.wall)
            equal = form is not None and prove(work, "netlist_against_" + top, form, top, net, args.lib,
                                               args.threads, args.wall)
        print("class-bounds: PASS" if equal else "class-bounds: FAIL")
        return 0 if equal else 1

    with open(os.path.join(ROOT, DESIGN[0])) as source:
        text = source.read()
    if text.count(MUTATION[0]) != 1:
        print("class-bounds: the bound to move is not in %s once" % DESIGN[0])
        return 1
    work = os.path.join(out, "self_test")
    os.makedirs(os.path.join(work, "moved"), exist_ok=True)
    mutant = os.path.join(work, "moved", "class_state.sv")
    with open(mutant, "w") as copy:
        copy.write(text.replace(*MUTATION))
    equal = None
    net = netlist(mutant, os.path.join(work, "net"), args.lib, args.threads, args.wall)
    source, top = FORMS[0]
    form = reference(source, top, os.path.join(work, "ref_" + top), args.lib, args.wall)
    if net and form:
        equal = prove(work, "moved_against_" + top, form, top, net, args.lib, args.threads, args.wall)
    if equal is False:
        print("class-bounds: the moved bound was found, as it must be")
        return 0
    print("class-bounds: self-test FAIL, the moved bound was not found")
    return 1


if __name__ == "__main__":
    sys.exit(main())
