#!/usr/bin/env python3
"""Prove the class state equal to its reference, whose tests add before they compare.

The proof runs in two steps. The class state is proven equal to the form that registers the
bounds from the rate selected in the same cycle, and that form is proven equal to the reference.
Each step matches registers and wires of the same name and proves them equal, by SAT within one
cycle and then by induction over four cycles. The registered rate of the turn after next has no
counterpart in the middle form, so the inputs of the bound registers and next_refill are left to
the induction, which needs two cycles of agreement to tie that rate to the rate registers. The
self-test moves one bound of the class state by one token and expects the first step to fail.

The solver steps every register on each cycle whatever drives its clock. In the first step each
register behind a clock gate is therefore clocked by clk and given a hold mux on the gate's
enable, since otherwise a rate register would seem to load on every cycle and the registered
rate would seem stale. The second step keeps the solver's model, because both forms gate the
same registers by the same enables, which are matched by name, and it runs three times faster.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCES = ["rtl/rrb_pkg.sv", "tests/formal/icg_model.sv", "rtl/clock_gate.sv"]
DESIGN = ("rtl/class_state.sv", "class_state")
REGISTERED = ("tests/formal/class_bounds_registered.sv", "class_state_registered")
REFERENCE = ("tests/formal/class_bounds_reference.sv", "class_state_reference")
MUTATION = ("cap_less[s] = cap_next - refill_by[s];", "cap_less[s] = cap_next - refill_by[s] + 1;")
GATE_SOURCE = "tests/formal/icg_model.sv"
PROOF = "equiv_simple -undef; equiv_induct -undef; equiv_status"


def yosys(script, timeout):
    try:
        return subprocess.run([os.environ.get("YOSYS", "yosys"), "-p", script], cwd=ROOT,
                              capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None


def gate_enables(text):
    """Rewrite the registers clocked through the gate model as enable registers of its clock."""
    lines = text.split("\n")
    modules = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("module "):
            start = number
        elif line == "end" and start is not None:
            modules.append((start, number))
            start = None

    rewritten = 0
    for first, last in modules:
        # cells with the attributes just above them
        cells = []
        attributes = []
        number = first + 1
        while number < last:
            line = lines[number]
            if line.startswith("  attribute "):
                attributes.append(line)
            elif line.startswith("  cell "):
                end = number
                while lines[end] != "  end":
                    end += 1
                cells.append((number, end, attributes))
                number = end
                attributes = []
            else:
                attributes = []
            number += 1

        # wire aliases of the module
        alias = {}

        def find(name):
            while alias.get(name, name) != name:
                name = alias[name]
            return name

        for line in lines[first:last]:
            match = re.fullmatch(r"  connect (\S+) (\S+)", line)
            if match and not match.group(1).startswith("$") and not match.group(2).startswith("$"):
                alias[find(match.group(1))] = find(match.group(2))

        def port(begin, end, name):
            for line in lines[begin:end]:
                match = re.fullmatch(rf"    connect \\{name} (.+)", line)
                if match:
                    return match.group(1)
            return None

        gates = {}
        for begin, end, attrs in cells:
            if lines[begin].split()[1] == "$and" and any(GATE_SOURCE in a for a in attrs):
                gates[find(port(begin, end, "Y"))] = (port(begin, end, "A"), port(begin, end, "B"))

        for begin, end, attrs in cells:
            kind = lines[begin].split()[1]
            clock = port(begin, end, "CLK")
            if clock is None:
                continue
            if kind != "$dff":
                raise ValueError(f"{lines[begin].strip()}: a clocked cell of an unexpected kind")
            gate = gates.get(find(clock))
            if gate is None:
                if find(clock) != find("\\clk"):
                    raise ValueError(f"{lines[begin].strip()}: clocked by {clock}, which is neither clk nor a gate")
                continue
            if find(gate[0]) != find("\\clk"):
                raise ValueError(f"{lines[begin].strip()}: a gate of {gate[0]} rather than clk")
            width = next(line.split()[2] for line in lines[begin:end] if line.startswith("    parameter \\WIDTH "))
            hold = f"$gate_hold${rewritten}"
            for number in range(begin, end):
                if lines[number] == f"    connect \\CLK {clock}":
                    lines[number] = f"    connect \\CLK {gate[0]}"
                elif lines[number].startswith("    connect \\D "):
                    data = lines[number][len("    connect \\D "):]
                    lines[number] = f"    connect \\D {hold}"
            output = port(begin, end, "Q")
            top = begin - len(attrs)
            lines[top] = f"  wire width {width} {hold}\n" + lines[top]
            lines[end] = "\n".join([
                "  end",
                f"  cell $mux {hold}_mux",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {output}",
                f"    connect \\B {data}",
                f"    connect \\S {gate[1]}",
                f"    connect \\Y {hold}",
                "  end"])
            rewritten += 1
    return "\n".join(lines), rewritten


def prove(gate, gold, folder, log_path, timeout, hold=True):
    design = gate[0]
    files = " ".join(SOURCES + [gate[0], gold[0]])
    flat = os.path.join(folder, "flat.il")
    enabled = os.path.join(folder, "enabled.il")
    with open(log_path, "w") as log:
        read = yosys(
            f"read_slang {files} --top {gate[1]} --top {gold[1]}; "
            "proc; setattr -mod -unset top; flatten; memory; opt_clean; "
            f"write_rtlil {flat}", timeout)
        if read is None or read.returncode != 0:
            log.write(read.stdout + read.stderr if read else f"no result within {timeout} s\n")
            print(f"class-bounds: {design}: the design was not read, see {log_path}")
            return None
        log.write(read.stdout + read.stderr)

        with open(flat) as source:
            text = source.read()
        rewritten = 0
        if hold:
            try:
                text, rewritten = gate_enables(text)
            except ValueError as error:
                print(f"class-bounds: {design}: {error}")
                return None
        with open(enabled, "w") as target:
            target.write(text)

        result = yosys(
            f"read_rtlil {enabled}; opt_clean; "
            f"equiv_make {gold[1]} {gate[1]} equiv; hierarchy -top equiv; " + PROOF, timeout)
        if result is None:
            print(f"class-bounds: {design}: no result within {timeout} s")
            return None
        log.write(result.stdout + result.stderr)

    status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", result.stdout)
    if result.returncode != 0 or not status:
        print(f"class-bounds: {design}: the proof did not run, see {log_path}")
        return None
    proven, unproven = (int(n) for n in status[-1])
    print(f"class-bounds: {design} against {gold[0]}: {rewritten} gated registers held by their enable, "
          f"{proven} equal, {unproven} unproven")
    return proven > 0 and unproven == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/class-bounds")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)

    if not args.self_test:
        with tempfile.TemporaryDirectory(dir=out) as folder:
            equal = prove(DESIGN, REGISTERED, folder, os.path.join(out, "proof.log"), args.timeout)
        if equal:
            with tempfile.TemporaryDirectory(dir=out) as folder:
                equal = prove(REGISTERED, REFERENCE, folder, os.path.join(out, "proof_registered.log"),
                              args.timeout, hold=False)
        print("class-bounds: PASS" if equal else "class-bounds: FAIL")
        return 0 if equal else 1

    with open(os.path.join(ROOT, DESIGN[0])) as source:
        text = source.read()
    if text.count(MUTATION[0]) != 1:
        print(f"class-bounds: the bound to move is not in {DESIGN[0]} once")
        return 1
    with tempfile.TemporaryDirectory(dir=out) as folder:
        mutant = os.path.join(folder, "class_state.sv")
        with open(mutant, "w") as copy:
            copy.write(text.replace(*MUTATION))
        equal = prove((os.path.relpath(mutant, ROOT), DESIGN[1]), REGISTERED, folder,
                      os.path.join(out, "self_test.log"), args.timeout)
    if equal is False:
        print("class-bounds: the moved bound was found, as it must be")
        return 0
    print("class-bounds: self-test FAIL, the moved bound was not found")
    return 1


if __name__ == "__main__":
    sys.exit(main())
