#!/usr/bin/env python3
"""Writes the bad hand-off case from a hand-off folder: the ports of the netlist, its LEF
without the pin deq_ready, and its slow Liberty file cut off inside the cell."""
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent


def written(text):
    return "".join(line for line in text.splitlines(keepends=True) if "generated-by" not in line)


def main():
    handoff = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/handoff")

    netlist = (handoff / "rrb.v").read_text()
    header = re.search(r"^module rrb\b.*?;\n", netlist, re.M | re.S).group(0)
    ports = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;\n", netlist, re.M)
    (HERE / "rrb.v").write_text("// written by make_case.py\n" + header + "".join(ports) + "endmodule\n")

    lef = written((handoff / "rrb.lef").read_text())
    lef = re.sub(r"  PIN deq_ready\n.*?  END deq_ready\n", "", lef, flags=re.S)
    (HERE / "rrb.lef").write_text("# written by make_case.py\n" + lef)

    liberty = written((handoff / "rrb_slow.lib").read_text()).splitlines(keepends=True)
    cut = next(number for number, line in enumerate(liberty) if 'pin("deq_port")' in line)
    (HERE / "rrb_cut.lib").write_text("/* written by make_case.py */\n" + "".join(liberty[:cut]))


if __name__ == "__main__":
    main()
