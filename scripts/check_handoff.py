#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

LIBRARY_SCRIPT = """
if {[catch {read_liberty %(path)s} message]} {
  puts "liberty: $message"
  exit 1
}
set cells [get_lib_cells */%(top)s]
if {[llength $cells] != 1} {
  puts "liberty: [llength $cells] cells named %(top)s"
  exit 1
}
foreach pin [get_lib_pins */%(top)s/*] {
  puts "pin [get_property $pin direction] [get_name $pin]"
}
puts "liberty: read"
"""


def netlist_ports(path, top):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M
    ):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} has no ports")
    return ports


def lef_pins(path, top):
    pins = {}
    supplies = []
    inside = False
    pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == top
        elif not inside:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin] = words[1].lower()
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies.append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            inside = False
    if not pins:
        raise ValueError(f"{path}: no pins of macro {top}")
    for name in supplies:
        del pins[name]
    return pins, supplies


def liberty_pins(path, top, sta):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LIBRARY_SCRIPT % {"path": path.resolve(), "top": top})
    try:
        result = subprocess.run(
            [sta, "-no_init", "-no_splash", "-exit", script.name],
            capture_output=True, text=True, timeout=600,
        )
    finally:
        os.unlink(script.name)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or "liberty: read" not in lines:
        reason = next((line for line in lines if line.startswith("liberty:") or "Error" in line), "no answer")
        raise ValueError(f"{path}: not read back: {reason}")
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "pin":
            found[words[2]] = words[1]
    buses = {name.split("[")[0] for name in found if "[" in name}
    return {name: direction for name, direction in found.items() if name not in buses}


def compare(label, pins, ports):
    failed = 0
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    for kind, names in (("missing", missing), ("not in the netlist", extra), ("of another direction", turned)):
        if names:
            failed += 1
            shown = " ".join(names[:8]) + (" ..." if len(names) > 8 else "")
            print(f"FAIL  {label}: {len(names)} pins {kind}: {shown}")
    if not failed:
        print(f"PASS  {label}: {len(pins)} pins equal the netlist's ports")
    return failed


def check(lef, netlist, libraries, top, sta):
    failed = 0
    try:
        ports = netlist_ports(netlist, top)
    except ValueError as error:
        print(f"FAIL  netlist: {error}")
        return 1
    try:
        pins, supplies = lef_pins(lef, top)
        print(f"note  {lef.name}: supply pins {' '.join(supplies) or 'none'}")
        failed += compare(lef.name, pins, ports)
    except ValueError as error:
        print(f"FAIL  {lef.name}: {error}")
        failed += 1
    for library in libraries:
        try:
            failed += compare(library.name, liberty_pins(library, top, sta), ports)
        except (ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  {library.name}: {error}")
            failed += 1
    return failed


def self_test(cases, sta):
    # the bad LEF lacks one port, and the bad Liberty file is cut off inside its cell
    failed = check(cases / "rrb.lef", cases / "rrb.v", [cases / "rrb_cut.lib"], "rrb", sta)
    if failed != 2:
        print(f"self-test: the bad case gave {failed} failures, not 2")
        return 1
    print("self-test: the bad case failed, as it must")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--lib", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--top", default="rrb")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(pathlib.Path("tests/cases/handoff_bad"), arguments.sta)
    inputs = [arguments.lef, arguments.netlist, *arguments.lib]
    absent = [str(path) for path in inputs if path is None or not path.exists()]
    if absent or not arguments.lib:
        print(f"handoff check: missing input {' '.join(absent) or '--lib'}")
        return 1
    failed = check(arguments.lef, arguments.netlist, arguments.lib, arguments.top, arguments.sta)
    print(f"handoff check: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
