#!/usr/bin/env python3
"""Write the design description of a patched copy of the project, as seen from the project's root.

A file or include folder that the patch changed is named in the copy, every other one in
the project itself, so that faults planted in the project's own files still reach the
design that sign-off reads.
"""
import argparse
import filecmp
import json
import pathlib
import sys


def changed(root, copy, name):
    ours = root / name
    theirs = copy / name
    if theirs.is_dir():
        if not ours.is_dir():
            return True
        for path in theirs.rglob("*"):
            if path.is_file() and changed(root, copy, path.relative_to(copy)):
                return True
        return any(not (theirs / path.relative_to(ours)).exists() for path in ours.rglob("*") if path.is_file())
    return not ours.is_file() or not filecmp.cmp(ours, theirs, shallow=False)


def place(root, copy, prefix, names):
    placed = []
    for name in names:
        if not (copy / name).exists():
            raise SystemExit(f"eco design: {name} is missing from {copy}")
        placed.append(f"{prefix}/{name}" if changed(root, copy, pathlib.Path(name)) else name)
    return placed


def describe(root, copy, prefix):
    design = json.loads((copy / "design.json").read_text())
    design["files"] = place(root, copy, prefix, design["files"])
    design["inc"] = place(root, copy, prefix, design["inc"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = place(root, copy, prefix, bench.get(key) or [])
    return design


def self_test():
    import tempfile
    with tempfile.TemporaryDirectory() as folder:
        root = pathlib.Path(folder) / "project"
        copy = pathlib.Path(folder) / "copy"
        for base in (root, copy):
            (base / "rtl").mkdir(parents=True)
            (base / "tb").mkdir()
            (base / "rtl" / "a.sv").write_text("module a; endmodule\n")
            (base / "tb" / "t.sv").write_text("module t; endmodule\n")
            (base / "tb" / "t.svh").write_text("// runs\n")
        design = {"files": ["rtl/a.sv"], "inc": [],
                  "bench": {"files": ["tb/t.sv"], "inc": ["tb"], "data": []}}
        for base in (root, copy):
            (base / "design.json").write_text(json.dumps(design))
        (copy / "tb" / "t.svh").write_text("// runs and one more\n")
        placed = describe(root, copy, "build/copy")
        expected = (["rtl/a.sv"], ["tb/t.sv"], ["build/copy/tb"])
        found = (placed["files"], placed["bench"]["files"], placed["bench"]["inc"])
        if found != expected:
            print(f"eco design self-test: FAIL, {found} for {expected}")
            return 1
    print("eco design self-test: pass, a changed include file moves its folder to the copy and nothing else")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", nargs="?", type=pathlib.Path)
    parser.add_argument("output", nargs="?", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    root = pathlib.Path.cwd()
    design = describe(root, arguments.copy, arguments.copy.as_posix())
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    moved = [name for name in design["files"] + design["bench"]["files"] + design["bench"]["inc"]
             if name.startswith(arguments.copy.as_posix())]
    print(f"eco design: {len(moved)} entries from the patched copy: {' '.join(moved) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
