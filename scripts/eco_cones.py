#!/usr/bin/env python3
"""Carry a functional RTL change into a routed netlist by copying logic cones.

The registers, macro inputs, clock gates and outputs whose input logic differs between
the synthesized netlists of the old and the new RTL are found by hashing each cone's
structure down to registers, macros and ports. Their cones are copied from the new
netlist into the routed one under new names, wired to the routed design's registers,
macros and port buffers, and the old cones' gates that nothing reads any more are taken
out. Gate and net names differ between the netlists; register names do not.
"""
import argparse
import gzip
import hashlib
import pathlib
import re
import sys

STATEMENT_END = ";"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG|TIE)")


def read_directions(libraries):
    directions = {}
    for path in libraries:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [net.strip() for net in re.split(r",(?![^\[]*\])", inner) if net.strip()]
    return [text]


def parse_pins(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        open_paren = body.index("(", start)
        name = body[start + 1:open_paren].strip()
        depth = 0
        for index in range(open_paren, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        pins[name] = split_nets(body[open_paren + 1:index])
        position = index + 1
    return pins


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.text = path.read_text()
        self.directions = directions
        self.instances = {}
        self.spans = {}
        self.inputs = []
        self.outputs = []
        self.end = self.text.rindex("endmodule")
        self.parse()

    def parse(self):
        text = self.text
        body_start = text.index(";", text.index("module")) + 1
        position = body_start
        while position < self.end:
            stop = text.find(STATEMENT_END, position)
            if stop < 0 or stop > self.end:
                break
            statement = text[position:stop]
            stripped = re.sub(r"/\*.*?\*/", "", statement, flags=re.S).strip()
            if stripped:
                word = stripped.split()[0]
                if word in ("input", "output", "inout"):
                    self.declare(stripped)
                elif word not in KEYWORDS:
                    match = INSTANCE.match(stripped)
                    if not match:
                        raise SystemExit(f"eco cones: {self.path}: unread statement {stripped[:80]!r}")
                    cell, name, body = match.groups()
                    name = normal(name)
                    pins = {pin: [normal(net) for net in nets] for pin, nets in parse_pins(body).items()}
                    self.instances[name] = (cell, pins)
                    self.spans[name] = (position, stop + 1)
            position = stop + 1
        self.index()

    def declare(self, statement):
        match = DECLARATION.match(statement)
        kind, bus, high, low, names = match.groups()
        for name in (normal(name) for name in names.split(",")):
            if bus:
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise SystemExit(f"eco cones: no Liberty view of {cell}")
        base = re.sub(r"\[\d+\]$", "", pin)
        if pin not in pins and base not in pins:
            raise SystemExit(f"eco cones: {cell} has no pin {pin}")
        return pins.get(pin, pins.get(base))

    def index(self):
        self.driver = {net: ("port", net) for net in self.inputs}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                bits = nets if len(nets) == 1 else [(f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
                if len(nets) == 1:
                    bits = [(pin, nets[0])]
                for bit_pin, net in bits:
                    if self.direction(cell, bit_pin) == "output":
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))

    def is_leaf(self, name):
        cell = self.instances[name][0]
        return bool(SEQUENTIAL.match(cell)) or cell.startswith("fake")

    def input_bits(self, name):
        cell, pins = self.instances[name]
        for pin, nets in pins.items():
            if len(nets) == 1:
                bits = [(pin, nets[0])]
            else:
                bits = [(f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
            for bit_pin, net in bits:
                if self.direction(cell, bit_pin) != "output":
                    yield bit_pin, net


def cone_hashes(netlist):
    memo = {}

    def net_hash(net):
        if net in memo:
            return memo[net]
        source = netlist.driver.get(net)
        if source is None:
            value = f"const:{net}" if net.startswith(("1'b", "1'h")) else "undriven"
        elif source[0] == "port":
            value = f"port:{net}"
        else:
            name, pin = source
            cell = netlist.instances[name][0]
            if netlist.is_leaf(name):
                value = f"leaf:{name}:{pin}" if not cell.startswith("TIE") else f"tie:{cell[:5]}"
            else:
                memo[net] = "loop"
                parts = [cell, pin] + [f"{bit}={net_hash(bit_net)}" for bit, bit_net in sorted(netlist.input_bits(name))]
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        memo[net] = value
        return value

    points = {}
    for name in netlist.instances:
        if netlist.is_leaf(name) and not netlist.instances[name][0].startswith("TIE"):
            for pin, net in netlist.input_bits(name):
                points[(name, pin)] = net_hash(net)
    for port in netlist.outputs:
        points[("port", port)] = net_hash(port)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=pathlib.Path, help="synthesized netlist of the old RTL")
    parser.add_argument("new", type=pathlib.Path, help="synthesized netlist of the new RTL")
    parser.add_argument("routed", type=pathlib.Path, help="netlist of the routed database")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--lib", action="append", default=[], type=pathlib.Path)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lib)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    # A register whose kind changed keeps its RTL name but takes another suffix
    # ($_DFF_P_ to $_SDFF_PP0_, say); it is the same register of the routed design.
    def base(name):
        return name.split("$", 1)[0]

    renamed = {}
    old_bases = {}
    for name in old.instances:
        if old.is_leaf(name):
            old_bases.setdefault(base(name), []).append(name)
    for name in list(new.instances):
        if new.is_leaf(name) and name not in old.instances and len(old_bases.get(base(name), [])) == 1:
            renamed[name] = old_bases[base(name)][0]
    for name, old_name in renamed.items():
        new.instances[old_name] = new.instances.pop(name)
    if renamed:
        new.index()

    old_points = cone_hashes(old)
    new_points = cone_hashes(new)
    changed = sorted(point for point, value in new_points.items() if old_points.get(point) != value)
    removed = sorted(point for point in old_points if point not in new_points)
    added_registers = sorted({name for name, pin in changed if name != "port" and name not in routed.instances})
    report = [f"renamed register {name} is {old_name}" for name, old_name in renamed.items()]
    report += [f"changed point {name}/{pin}" for name, pin in changed]
    report += [f"removed point {name}/{pin}" for name, pin in removed]
    if removed:
        raise SystemExit("eco cones: the new RTL drops registers or macro pins: " + " ".join(f"{n}/{p}" for n, p in removed))

    # the routed design's net for each leaf of the new cones
    def routed_net(source, net):
        if source is None:
            raise SystemExit(f"eco cones: {net} of the new netlist has no driver")
        if source[0] == "port":
            port_net = source[1]
            loads = routed.loads.get(port_net, [])
            while len(loads) == 1 and re.match(r"^(BUF|HB)", routed.instances[loads[0][0]][0]):
                buffer = loads[0][0]
                output = [n for p, n in routed.instances[buffer][1].items() if routed.direction(routed.instances[buffer][0], p) == "output"][0]
                port_net = output[0]
                loads = routed.loads.get(port_net, [])
            return port_net
        name, pin = source
        if name in register_outputs:
            return register_outputs[name][pin]
        if name not in routed.instances:
            raise SystemExit(f"eco cones: {name}/{pin} of the new netlist is not in the routed netlist")
        try:
            return pin_net(routed, name, pin)
        except (KeyError, AttributeError, IndexError):
            raise SystemExit(f"eco cones: {name}/{pin} of the new netlist is not in the routed netlist")

    created = {}
    new_instances = []
    new_wires = []
    counter = [0]

    # New registers take the clock net of a register that shares their clock in the new
    # netlist and stands in the routed one, so that they hang on the same leaf of the tree.
    register_outputs = {}
    added_clocks = {}
    for name in added_registers:
        cell, pins = new.instances[name]
        register_outputs[name] = {}
        for pin, nets in pins.items():
            if new.direction(cell, pin) == "output":
                counter[0] += 1
                wire = f"{arguments.prefix}reg_net_{counter[0]}"
                new_wires.append(wire)
                register_outputs[name][pin] = wire
        clock_net = pins["CLK"][0]
        siblings = [load for load in new.loads.get(clock_net, []) if load[0] in routed.instances and load[1] == "CLK"]
        if not siblings:
            raise SystemExit(f"eco cones: no register of the routed netlist shares the clock of {name}")
        added_clocks[name] = routed.instances[siblings[0][0]][1]["CLK"][0]

    def copy_net(net):
        if net in created:
            return created[net]
        source = new.driver.get(net)
        if net.startswith(("1'b", "1'h")):
            created[net] = net
            return net
        if source is None or source[0] == "port" or new.is_leaf(source[0]):
            if source and source[0] != "port" and new.instances[source[0]][0].startswith("TIE"):
                counter[0] += 1
                name = f"{arguments.prefix}tie_{counter[0]}"
                wire = f"{arguments.prefix}net_{counter[0]}"
                cell = new.instances[source[0]][0]
                new_instances.append((cell, name, {source[1]: wire}))
                new_wires.append(wire)
                created[net] = wire
                return wire
            created[net] = routed_net(source, net)
            return created[net]
        name, pin = source
        cell, pins = new.instances[name]
        counter[0] += 1
        gate = f"{arguments.prefix}gate_{counter[0]}"
        wire = f"{arguments.prefix}net_{counter[0]}"
        created[net] = wire
        new_wires.append(wire)
        connections = {pin: wire}
        for bit_pin, bit_net in new.input_bits(name):
            connections[bit_pin] = copy_net(bit_net)
        new_instances.append((cell, gate, connections))
        return wire

    def pin_net(netlist, name, pin):
        pins = netlist.instances[name][1]
        if pin in pins:
            return pins[pin][0]
        base, bit = re.match(r"^(.*)\[(\d+)\]$", pin).groups()
        nets = pins[base]
        return nets[len(nets) - 1 - int(bit)]

    rewired = {}
    for name, pin in changed:
        if name == "port":
            raise SystemExit(f"eco cones: the cone of output {pin} changed; an output port is not rewired by this script")
        if name in added_registers:
            continue
        rewired[(name, pin)] = copy_net(pin_net(new, name, pin))
    for name in added_registers:
        cell, pins = new.instances[name]
        connections = {}
        for pin in pins:
            if pin in register_outputs[name]:
                connections[pin] = register_outputs[name][pin]
            elif pin == "CLK":
                connections[pin] = added_clocks[name]
            else:
                connections[pin] = copy_net(pins[pin][0])
        new_instances.append((cell, name, connections))

    # the old cones in the routed design, for the sweep
    old_gates = set()

    def collect(net):
        source = routed.driver.get(net)
        if source is None or source[0] == "port" or routed.is_leaf(source[0]) or source[0] in old_gates:
            return
        old_gates.add(source[0])
        for bit_pin, bit_net in routed.input_bits(source[0]):
            collect(bit_net)

    for name, pin in rewired:
        collect(pin_net(routed, name, pin))

    # rewire and sweep
    for (name, pin), net in rewired.items():
        old_net = pin_net(routed, name, pin)
        pins = routed.instances[name][1]
        if pin in pins:
            pins[pin] = [net]
        else:
            base, bit = re.match(r"^(.*)\[(\d+)\]$", pin).groups()
            pins[base][len(pins[base]) - 1 - int(bit)] = net
        routed.loads[old_net] = [load for load in routed.loads.get(old_net, []) if load != (name, pin)]
    removed_gates = set()
    changed_flag = True
    while changed_flag:
        changed_flag = False
        for gate in sorted(old_gates - removed_gates):
            cell, pins = routed.instances[gate]
            outputs = [nets[0] for p, nets in pins.items() if routed.direction(cell, p) == "output"]
            if all(not routed.loads.get(net) and net not in routed.outputs for net in outputs):
                removed_gates.add(gate)
                for bit_pin, bit_net in routed.input_bits(gate):
                    routed.loads[bit_net] = [load for load in routed.loads.get(bit_net, []) if load[0] != gate]
                changed_flag = True

    def escape(name):
        return name if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name) and "[" not in name else f"\\{name} "

    def net_text(net):
        if net.startswith(("1'b", "1'h")) or re.match(r"^[A-Za-z_][\w$]*\[\d+\]$", net) and net.split("[")[0] in {p.split("[")[0] for p in routed.inputs + routed.outputs}:
            return net
        return escape(net)

    def connection(nets):
        if not isinstance(nets, list):
            return net_text(nets)
        if len(nets) == 1:
            return net_text(nets[0])
        return "{" + ",\n    ".join(net_text(net) for net in nets) + "}"

    def instance_text(cell, name, pins):
        connections = ",\n    ".join(f".{pin}({connection(nets)})" for pin, nets in pins.items())
        return f" {cell} {escape(name)} ({connections});"

    pieces = []
    position = 0
    edits = {name: instance_text(*((routed.instances[name][0], name, routed.instances[name][1]))) for name, pin in rewired}
    edits.update({gate: "" for gate in removed_gates})
    for name in sorted(edits, key=lambda n: routed.spans[n][0]):
        start, stop = routed.spans[name]
        pieces.append(routed.text[position:start])
        pieces.append("\n" + edits[name] if edits[name] else "")
        position = stop
    pieces.append(routed.text[position:routed.end])
    pieces.append("".join(f" wire {escape(wire)};\n" for wire in new_wires))
    pieces.append("".join(instance_text(cell, name, pins) + "\n" for cell, name, pins in new_instances))
    pieces.append(routed.text[routed.end:])
    arguments.output.write_text("".join(pieces))

    report += [f"added register {name} on clock net {added_clocks[name]}" for name in added_registers]
    summary = (f"eco cones: {len(changed)} points changed, {len(new_instances)} cells copied "
               f"({len(added_registers)} registers), {len(removed_gates)} old cells swept, {len(rewired)} pins rewired")
    report.append(summary)
    if arguments.report:
        arguments.report.write_text("\n".join(report) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
