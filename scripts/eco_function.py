#!/usr/bin/env python3
"""Carry a functional RTL change into a routed netlist by copying only the logic that
differs in function.

Both netlists are cut at registers, latches, clock gates, macros and ports, and every
net is simulated on the same random values of the cuts, many vectors at once in the
bits of machine words. Registers, clock gate enables, macro inputs and outputs whose
values differ are the changed points. Their cones in the new netlist are copied into the
routed one down to the nets whose values equal, or complement, a net of the routed
netlist, and the routed gates that then drive nothing are swept. Random values only
find the candidates, so the result must still be proved equal to the new RTL.
"""
import argparse
import gzip
import hashlib
import json
import os
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_cones import Netlist, read_directions  # noqa: E402

TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[()!*+&|^'])")


def liberty_expression(text):
    python = []
    for token in TOKEN.findall(text):
        if token == "!":
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token in ("(", ")", "^"):
            python.append(token)
        elif token == "1":
            python.append("ONES")
        elif token == "0":
            python.append("ZEROS")
        elif token == "'":
            raise SystemExit(f"eco function: postfix complement in {text!r}")
        else:
            python.append(f"values[{token!r}]")
    return " ".join(python)


class CellFunction:
    def __init__(self):
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.latch = False
        self.clock_gate = False


def read_functions(libraries):
    cells = {}
    for path in libraries:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), CellFunction())
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell.state = match.groups()
                    continue
                if re.match(r"\s*latch\s*\(", line):
                    cell.latch = True
                    continue
                if "clock_gating_integrated_cell" in line:
                    cell.clock_gate = True
                    continue
                match = re.match(r"\s*next_state\s*:\s*\"(.*)\"", line)
                if match:
                    cell.next_state = compile(liberty_expression(match.group(1)), "next_state", "eval")
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin:
                    cell.outputs[pin] = compile(liberty_expression(match.group(1)), pin, "eval")
    return cells


SALT = ""


# Words of vectors in turn: even values, then values biased by ANDing or ORing two to four
# even ones. Biased values make wide equalities between fields hold often, which even
# values almost never show, and a rare difference then shows in the cones.
BIAS = [("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 4), ("or", 4), ("and", 1)]


def key_values(key, words):
    seed = int.from_bytes(hashlib.sha256((SALT + key).encode()).digest()[:8], "little")
    draws = numpy.random.default_rng(seed).integers(0, 2**64, size=(4, words), dtype=numpy.uint64)
    values = numpy.empty(words, dtype=numpy.uint64)
    for index, (operator, count) in enumerate(BIAS):
        picked = draws[:count, index::len(BIAS)]
        values[index::len(BIAS)] = numpy.bitwise_and.reduce(picked) if operator == "and" else numpy.bitwise_or.reduce(picked)
    return values


def base(name):
    return name.split("$", 1)[0]


def pin_net(netlist, name, pin):
    pins = netlist.instances[name][1]
    if pin in pins:
        return pins[pin][0]
    bus, bit = re.match(r"^(.*)\[(\d+)\]$", pin).groups()
    nets = pins[bus]
    return nets[len(nets) - 1 - int(bit)]


def bit_pins(netlist, name):
    cell, pins = netlist.instances[name]
    for pin, nets in pins.items():
        if len(nets) == 1:
            yield pin, nets[0]
        else:
            for bit, net in enumerate(nets):
                yield f"{pin}[{len(nets) - 1 - bit}]", net


class Simulation:
    """Values of every net of a netlist cut at its state elements, macros and ports."""

    def __init__(self, netlist, functions, words, constants):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.ones = numpy.full(words, numpy.uint64(2**64 - 1))
        self.zeros = numpy.zeros(words, dtype=numpy.uint64)
        self.values = {}
        self.kind = {}
        self.polarity = {}
        for name, (cell, pins) in netlist.instances.items():
            function = functions.get(cell)
            if cell.startswith("fake"):
                self.kind[name] = "macro"
            elif function is None:
                if pins:
                    raise SystemExit(f"eco function: no Liberty function of {cell}")
                self.kind[name] = "physical"
            elif function.state:
                self.kind[name] = "register"
            elif function.clock_gate:
                self.kind[name] = "clock_gate"
            elif function.latch:
                self.kind[name] = "latch"
            else:
                self.kind[name] = "gate"
        for port in netlist.inputs:
            self.values[port] = self.zeros if port in constants else key_values(f"port:{port}", words)
        self.cut_values()
        self.evaluate()

    def cut_values(self):
        netlist = self.netlist
        for name, kind in self.kind.items():
            cell, pins = netlist.instances[name]
            if kind == "register":
                # the random value is the data captured, whatever the stored polarity
                function = self.functions[cell]
                probe = {pin: self.ones for pin in pins}
                probe.update(SE=self.zeros, SI=self.zeros)
                probe.update({pin: self.ones for pin in ("D",)})
                captured = eval(function.next_state, {"ONES": self.ones, "ZEROS": self.zeros}, {"values": probe})
                inverted = not captured[0] & 1
                self.polarity[name] = inverted
                data = key_values(f"register:{base(name)}", self.words)
                state = {function.state[0]: ~data if inverted else data}
                state[function.state[1]] = ~state[function.state[0]]
                for pin, net in bit_pins(netlist, name):
                    if pin in function.outputs:
                        self.values[net] = eval(function.outputs[pin], {"ONES": self.ones, "ZEROS": self.zeros}, {"values": state})
            elif kind in ("macro", "clock_gate", "latch"):
                for pin, net in bit_pins(netlist, name):
                    if netlist.direction(cell, pin) == "output":
                        self.values[net] = key_values(f"{kind}:{name}/{pin}", self.words)

    def evaluate(self):
        netlist = self.netlist
        gates = [name for name, kind in self.kind.items() if kind == "gate"]
        waiting = {}
        readers = {}
        for name in gates:
            count = 0
            for pin, net in netlist.input_bits(name):
                source = netlist.driver.get(net)
                if source and source[0] != "port" and self.kind.get(source[0]) == "gate":
                    count += 1
                    readers.setdefault(net, []).append(name)
            waiting[name] = count
        ready = [name for name in gates if waiting[name] == 0]
        done = 0
        constants = {"ONES": self.ones, "ZEROS": self.zeros}
        while ready:
            name = ready.pop()
            done += 1
            cell, pins = netlist.instances[name]
            function = self.functions[cell]
            inputs = {pin: self.net_value(net) for pin, net in netlist.input_bits(name)}
            for pin, nets in pins.items():
                if pin in function.outputs:
                    net = nets[0]
                    self.values[net] = eval(function.outputs[pin], constants, {"values": inputs})
                    for reader in readers.get(net, []):
                        waiting[reader] -= 1
                        if waiting[reader] == 0:
                            ready.append(reader)
        if done != len(gates):
            raise SystemExit(f"eco function: {netlist.path}: {len(gates) - done} gates on combinational loops")

    def net_value(self, net):
        if net.startswith(("1'b", "1'h")):
            return self.ones if net.endswith("1") else self.zeros
        value = self.values.get(net)
        if value is None:
            return self.zeros
        return value

    def points(self, skip_ports):
        """Values that the next state depends on, by a name shared between the netlists."""
        netlist = self.netlist
        points = {}
        constants = {"ONES": self.ones, "ZEROS": self.zeros}
        for name, kind in self.kind.items():
            cell, pins = netlist.instances[name]
            if kind == "register":
                function = self.functions[cell]
                inputs = {pin: self.net_value(net) for pin, net in netlist.input_bits(name)}
                inputs.update(SE=self.zeros, SI=self.zeros)
                captured = eval(function.next_state, constants, {"values": inputs})
                points[("register", base(name), "D")] = ~captured if self.polarity[name] else captured
                for pin, net in netlist.input_bits(name):
                    if pin not in ("D", "CLK", "SE", "SI"):
                        points[("register", base(name), pin)] = self.net_value(net)
            elif kind == "clock_gate":
                points[("clock_gate", name, "ENA")] = self.net_value(pin_net(netlist, name, "ENA"))
            elif kind == "macro":
                for pin, net in netlist.input_bits(name):
                    if "clk" not in pin:
                        points[("macro", name, pin)] = self.net_value(net)
        for port in netlist.outputs:
            if not any(re.match(pattern, port) for pattern in skip_ports):
                points[("port", port, "")] = self.net_value(port)
        return points


def signature(value):
    """A key that a net and its complement share, with the polarity apart."""
    inverted = bool(value[0] & 1)
    if inverted:
        value = ~value
    return hashlib.blake2b(value.tobytes(), digest_size=16).digest(), inverted


def weight(value):
    return int(numpy.unpackbits(value.view(numpy.uint8)).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", type=pathlib.Path, help="synthesized netlist of the new RTL")
    parser.add_argument("routed", type=pathlib.Path, help="netlist of the routed database")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--lib", action="append", default=[], type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="scan chains of the routed database")
    parser.add_argument("--chains-out", type=pathlib.Path, required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--skip-port", action="append", default=[r"^scan_out\["])
    parser.add_argument("--words", type=int, default=512)
    parser.add_argument("--min-weight", type=int, default=64)
    parser.add_argument("--whole-buses", action="store_true", help="a changed bit takes the whole bus of its point with it")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--salt", default="", help="other random values, to check a copy on vectors it was not made on")
    arguments = parser.parse_args()
    global SALT
    SALT = arguments.salt

    directions = read_directions(arguments.lib)
    functions = read_functions(arguments.lib)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    constants = {arguments.scan_enable}
    new_simulation = Simulation(new, functions, arguments.words, constants)
    routed_simulation = Simulation(routed, functions, arguments.words, constants)
    vectors = 64 * arguments.words

    # changed points
    new_points = new_simulation.points(arguments.skip_port)
    routed_points = routed_simulation.points(arguments.skip_port)
    routed_registers = {base(name): name for name, kind in routed_simulation.kind.items() if kind == "register"}
    added_registers = sorted({name for name, kind in new_simulation.kind.items()
                              if kind == "register" and base(name) not in routed_registers})
    changed = []
    for point, value in sorted(new_points.items()):
        kind, name, pin = point
        if kind == "register" and name not in routed_registers:
            continue
        if point not in routed_points:
            raise SystemExit(f"eco function: {kind} {name} {pin} of the new netlist has no partner in the routed one")
        if not numpy.array_equal(value, routed_points[point]):
            changed.append(point)
    # A difference that random values show in a few bits of a register or a pin bus is
    # taken to hold for all of its bits, since the rest most often differ as rarely and
    # were missed. Copying an unchanged cone costs cells and never changes function.
    def bus(name):
        return re.sub(r"\[\d+\]$", "", name)

    if arguments.whole_buses:
        buses = {(kind, bus(name), bus(pin)) for kind, name, pin in changed}
        changed = sorted(point for point in new_points
                         if (point[0], bus(point[1]), bus(point[2])) in buses
                         and not (point[0] == "register" and point[1] not in routed_registers))
    lost = sorted(point for point in routed_points if point not in new_points and point[0] != "port")
    lost = [point for point in lost if not (point[0] == "register" and point[1] not in {base(n) for n in new.instances})]
    if lost:
        raise SystemExit("eco function: points of the routed netlist missing in the new one: "
                         + " ".join("/".join(point) for point in lost[:10]))

    # routed nets by value; ports, scan, clock and constant nets are never taken
    routed_nets = {}
    for net, value in routed_simulation.values.items():
        if net in routed.inputs or net in routed.outputs:
            continue
        ones = weight(value)
        if min(ones, vectors - ones) < arguments.min_weight:
            continue
        source = routed.driver.get(net)
        if source is None or source[0] == "port" or routed_simulation.kind.get(source[0]) not in ("gate", "register", "macro"):
            continue
        key, inverted = signature(value)
        cell = routed.instances[source[0]][0]
        rank = (inverted, bool(re.match(r"^(BUF|HB)", cell)), net)
        if key not in routed_nets or rank < routed_nets[key][0]:
            routed_nets[key] = (rank, net, inverted)

    created = {}
    new_instances = []
    new_wires = []
    counter = [0]
    inverters = {}
    register_outputs = {}
    for name in added_registers:
        cell, pins = new.instances[name]
        register_outputs[name] = {}
        for pin, net in bit_pins(new, name):
            if new.direction(cell, pin) == "output":
                counter[0] += 1
                wire = f"{arguments.prefix}reg_net_{counter[0]}"
                new_wires.append(wire)
                register_outputs[name][net] = wire

    def fresh(kind):
        counter[0] += 1
        wire = f"{arguments.prefix}net_{counter[0]}"
        new_wires.append(wire)
        return f"{arguments.prefix}{kind}_{counter[0]}", wire

    def inverted_net(net):
        if net not in inverters:
            gate, wire = fresh("inv")
            new_instances.append(("INVx1_ASAP7_75t_R", gate, {"A": net, "Y": wire}))
            inverters[net] = wire
        return inverters[net]

    sys.setrecursionlimit(100000)

    def copy_net(net):
        if net in created:
            return created[net]
        if net.startswith(("1'b", "1'h")):
            return net
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"eco function: {net} of the new netlist has no driver")
        if source[0] != "port" and source[0] in register_outputs:
            created[net] = register_outputs[source[0]][net]
            return created[net]
        value = new_simulation.values[net]
        ones = weight(value)
        if min(ones, vectors - ones) >= arguments.min_weight:
            key, inverted = signature(value)
            if key in routed_nets:
                rank, routed_net, routed_inverted = routed_nets[key]
                created[net] = inverted_net(routed_net) if inverted != routed_inverted else routed_net
                return created[net]
        if source[0] == "port":
            raise SystemExit(f"eco function: input {net} has no buffered net in the routed netlist")
        name, pin = source
        cell = new.instances[name][0]
        if new_simulation.kind[name] != "gate":
            raise SystemExit(f"eco function: {name}/{pin} ({cell}) of the new netlist has no equal in the routed one")
        gate, wire = fresh("gate")
        created[net] = wire
        connections = {pin: wire}
        for bit_pin, bit_net in new.input_bits(name):
            connections[bit_pin] = copy_net(bit_net)
        new_instances.append((cell, gate, connections))
        return wire

    # changed points take their new cones
    rewired = {}
    for kind, name, pin in changed:
        if kind == "port":
            raise SystemExit(f"eco function: output {name} changed; an output port is not rewired by this script")
        if kind == "register":
            routed_name = routed_registers[name]
            new_name = next(n for n in new.instances if base(n) == name and new_simulation.kind[n] == "register")
            if new_simulation.polarity[new_name] != routed_simulation.polarity[routed_name]:
                raise SystemExit(f"eco function: {name} stores another polarity in the routed netlist")
            rewired[(routed_name, pin)] = copy_net(pin_net(new, new_name, pin))
        else:
            rewired[(name, pin)] = copy_net(pin_net(new, name, pin))

    # New registers become scan flops on the clock of a routed register that shares theirs,
    # and each goes into the chain right behind it.
    chains = json.loads(arguments.chains.read_text())
    chain_of = {}
    for chain in chains["chains"]:
        for index, entry in enumerate(chain["cells"]):
            chain_of[entry["cell"].replace("\\", "")] = (chain, index)
    added_report = []
    for name in added_registers:
        cell, pins = new.instances[name]
        clock_net = pins["CLK"][0]
        # the sibling nearest in name first, which is most often in the same module
        siblings = sorted((load for load, pin in new.loads.get(clock_net, [])
                           if pin == "CLK" and new_simulation.kind.get(load) == "register" and base(load) in routed_registers),
                          key=lambda load: (-len(os.path.commonprefix([load, name])), load))
        anchor = None
        for sibling in siblings:
            routed_name = routed_registers[base(sibling)]
            chain, index = chain_of.get(routed_name, (None, None))
            if chain is None or index + 1 >= len(chain["cells"]):
                continue
            following = chain["cells"][index + 1]
            if not following.get("lockup") and following["cell"].replace("\\", "") in routed.instances:
                anchor = routed_name
                break
        if anchor is None:
            raise SystemExit(f"eco function: no routed register on the clock of {name} to stand beside in a chain")
        chain, index = chain_of[anchor]
        following = chain["cells"][index + 1]["cell"].replace("\\", "")
        anchor_pins = routed.instances[anchor][1]
        flavour = re.search(r"_ASAP7_75t_(\w+)$", cell).group(1)
        scan_cell = f"SDFHx1_ASAP7_75t_{flavour}"
        output = register_outputs[name][pins["QN"][0]]
        connections = {"CLK": anchor_pins["CLK"][0], "D": copy_net(pins["D"][0]), "SE": anchor_pins["SE"][0],
                       "SI": anchor_pins["QN"][0], "QN": output}
        new_instances.append((scan_cell, name, connections))
        rewired[(following, "SI")] = output
        entry = {"cell": re.sub(r"([\[\]])", r"\\\1", name), "clock": chain["cells"][index]["clock"],
                 "inverted": not chain["cells"][index]["inverted"]}
        chain["cells"].insert(index + 1, entry)
        for later in chain["cells"][index + 2:]:
            later["inverted"] = not later["inverted"]
        chain["out_inverted"] = not chain["out_inverted"]
        chain["length"] += 1
        chain_of = {e["cell"].replace("\\", ""): (c, i) for c in chains["chains"] for i, e in enumerate(c["cells"])}
        added_report.append(f"added register {name} as {scan_cell} in {chain['name']} behind {anchor}, length {chain['length']}")

    # the routed cones that the rewired pins leave without loads
    old_gates = set()

    def collect(net):
        stack = [net]
        while stack:
            source = routed.driver.get(stack.pop())
            if source is None or source[0] == "port" or routed_simulation.kind[source[0]] != "gate" or source[0] in old_gates:
                continue
            old_gates.add(source[0])
            stack.extend(bit_net for bit_pin, bit_net in routed.input_bits(source[0]))

    for (name, pin), net in rewired.items():
        old_net = pin_net(routed, name, pin)
        collect(old_net)
        pins = routed.instances[name][1]
        if pin in pins:
            pins[pin] = [net]
        else:
            bus, bit = re.match(r"^(.*)\[(\d+)\]$", pin).groups()
            pins[bus][len(pins[bus]) - 1 - int(bit)] = net
        routed.loads[old_net] = [load for load in routed.loads.get(old_net, []) if load != (name, pin)]
    for cell, gate, connections in new_instances:
        for pin, net in connections.items():
            if new.direction(cell, pin) != "output":
                routed.loads.setdefault(net, []).append((gate, pin))
    removed_gates = set()
    pending = True
    while pending:
        pending = False
        for gate in sorted(old_gates - removed_gates):
            cell, pins = routed.instances[gate]
            outputs = [nets[0] for p, nets in pins.items() if routed.direction(cell, p) == "output"]
            if all(not routed.loads.get(net) and net not in routed.outputs for net in outputs):
                removed_gates.add(gate)
                for bit_pin, bit_net in routed.input_bits(gate):
                    routed.loads[bit_net] = [load for load in routed.loads.get(bit_net, []) if load[0] != gate]
                pending = True

    # the routed netlist with its edits
    def escape(name):
        return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "

    ports = {p.split("[")[0] for p in routed.inputs + routed.outputs}

    def net_text(net):
        if net.startswith(("1'b", "1'h")) or (re.match(r"^[A-Za-z_][\w$]*\[\d+\]$", net) and net.split("[")[0] in ports):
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

    edits = {name: instance_text(routed.instances[name][0], name, routed.instances[name][1]) for name, pin in rewired}
    edits.update({gate: "" for gate in removed_gates})
    # new wires are declared ahead of the first instance, since a name must be declared before use
    position = min(start for start, stop in routed.spans.values())
    pieces = [routed.text[:position], "".join(f"\n wire {escape(wire)};" for wire in new_wires)]
    for name in sorted(edits, key=lambda n: routed.spans[n][0]):
        start, stop = routed.spans[name]
        pieces.append(routed.text[position:start])
        pieces.append("\n" + edits[name] if edits[name] else "")
        position = stop
    pieces.append(routed.text[position:routed.end])
    pieces.append("".join(instance_text(cell, name, pins) + "\n" for cell, name, pins in new_instances))
    pieces.append(routed.text[routed.end:])
    arguments.output.write_text("".join(pieces))
    arguments.chains_out.write_text(json.dumps(chains, indent=1) + "\n")

    copied = [cell for cell, name, pins in new_instances]
    report = [f"vectors {vectors}, least weight of a reused net {arguments.min_weight}"]
    report += [f"changed point {kind} {name} {pin}" for kind, name, pin in changed]
    report += added_report
    report += [f"copied {cell} {name}" for cell, name, pins in new_instances]
    report += [f"swept {routed.instances[gate][0]} {gate}" for gate in sorted(removed_gates)]
    summary = (f"eco function: {len(changed)} points changed, {len(copied)} cells copied "
               f"({len(added_registers)} registers, {len(inverters)} inverters), {len(removed_gates)} routed cells swept, "
               f"{len(rewired)} pins rewired")
    report.append(summary)
    if arguments.report:
        arguments.report.write_text("\n".join(report) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
