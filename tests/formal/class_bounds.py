#!/usr/bin/env python3
"""Prove the class state equal to its reference, whose tests add before they compare.

The two modules have the same registers, so the proof matches them by name and proves every
register input and output equal, by SAT and then by induction. The self-test moves one bound of
the class state by one token and expects the proof to fail.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
REFERENCE = "tests/formal/class_bounds_reference.sv"
SOURCES = ["rtl/rrb_pkg.sv", "tests/formal/icg_model.sv", "rtl/clock_gate.sv"]
MUTATION = ("cap_bound[k][1] <= cap_next - refill_next;", "cap_bound[k][1] <= cap_next - refill_next + 1;")


def prove(design, log_path, timeout):
    files = " ".join(SOURCES + [design, REFERENCE])
    script = (
        f"read_slang {files} --top class_state --top class_state_reference; "
        "proc; setattr -mod -unset top; flatten; memory; opt_clean; "
        "equiv_make class_state_reference class_state equiv; hierarchy -top equiv; "
        "equiv_simple -undef -seq 1; equiv_induct -undef; equiv_status"
    )
    try:
        result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-p", script], cwd=ROOT,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"class-bounds: {design}: no result within {timeout} s")
        return None
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", result.stdout)
    if result.returncode != 0 or not status:
        print(f"class-bounds: {design}: the proof did not run, see {log_path}")
        return None
    proven, unproven = (int(n) for n in status[-1])
    print(f"class-bounds: {design}: {proven} equal, {unproven} unproven")
    return proven > 0 and unproven == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/class-bounds")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(os.path.join(ROOT, args.out), exist_ok=True)

    if not args.self_test:
        equal = prove("rtl/class_state.sv", os.path.join(ROOT, args.out, "proof.log"), args.timeout)
        print("class-bounds: PASS" if equal else "class-bounds: FAIL")
        return 0 if equal else 1

    with open(os.path.join(ROOT, "rtl/class_state.sv")) as source:
        text = source.read()
    if text.count(MUTATION[0]) != 1:
        print("class-bounds: the bound to move is not in rtl/class_state.sv once")
        return 1
    with tempfile.TemporaryDirectory(dir=os.path.join(ROOT, args.out)) as folder:
        mutant = os.path.join(folder, "class_state.sv")
        with open(mutant, "w") as copy:
            copy.write(text.replace(*MUTATION))
        equal = prove(os.path.relpath(mutant, ROOT), os.path.join(ROOT, args.out, "self_test.log"), args.timeout)
    if equal is False:
        print("class-bounds: the moved bound was found, as it must be")
        return 0
    print("class-bounds: self-test FAIL, the moved bound was not found")
    return 1


if __name__ == "__main__":
    sys.exit(main())
