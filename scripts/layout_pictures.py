#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# units in the order of the legend, each with its name patterns; the first match wins
UNITS = [
    ("bucket pipes", "u_debit.g_pipe[0..8]", "#6baed6", [r"u_debit\.g_pipe\["]),
    ("debit", "u_debit, the rest", "#08519c", [r"u_debit\."]),
    ("lanes", "u_rebalance.g_lane[*]", "#fd8d3c", [r"u_rebalance\.g_lane\["]),
    ("group engine", "u_rebalance.u_group_engine", "#d62728", [r"u_rebalance\.u_group_engine\."]),
    ("eligibility queue", "u_elig", "#31a354", [r"u_elig\."]),
    ("class state", "u_class", "#756bb1", [r"u_class\."]),
    ("ring and configuration", "u_ring, u_cfg", "#8c510a", [r"u_ring\.", r"u_cfg\."]),
    ("TAP and MBIST", "u_tap, u_mbist", "#e7298a", [r"u_tap\.", r"u_mbist\."]),
]
REST = ("other", "the rest, clock tree and port buffers", "#c4c4c4")


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def fail(message):
    print(f"layout-pictures: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_dir):
    sizes = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        fail(f"no LEF in {lef_dir}")
    for path in files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


class Design:
    def __init__(self, path, sizes, clock_routes=False):
        self.insts = {}
        self.pins = {}
        self.nets = {}
        self.net_rules = {}
        self.routes = {}
        self.die = None
        self.dbu = None
        section = None
        net = None
        connecting = False
        routed = False
        clock_net = False
        with open(path) as text:
            for line in text:
                stripped = line.strip().replace("\\", "")
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = float(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        numbers = [int(n) for n in POINT.findall(stripped)[0] + POINT.findall(stripped)[1]]
                        self.die = numbers
                    elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                        section = stripped.split()[0]
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    net = None
                    continue
                if section == "COMPONENTS":
                    self.component(stripped, sizes)
                elif section == "PINS":
                    self.pin(stripped)
                elif section == "NETS":
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                        self.nets[net] = []
                        connecting = True
                        routed = False
                        clock_net = False
                    if net is None:
                        continue
                    if connecting:
                        head, plus, tail = stripped.partition(" + ")
                        if head.startswith("+ "):
                            head, plus, tail = "", "+", head[2:]
                        self.nets[net].extend(CONNECTION.findall(head))
                        if plus:
                            connecting = False
                            clock_net = "USE CLOCK" in tail
                            rule = re.search(r"NONDEFAULTRULE (\S+)", tail)
                            if rule:
                                self.net_rules[net] = rule.group(1)
                            stripped = tail
                    if not connecting and clock_routes and clock_net:
                        if "ROUTED" in stripped:
                            routed = True
                            stripped = stripped[stripped.index("ROUTED") + 6:]
                        if routed:
                            self.route(net, stripped)
                    if stripped.endswith(";"):
                        net = None
        if self.die is None or self.dbu is None or not self.insts:
            fail(f"{path} has no die area, units or components")

    def component(self, line, sizes):
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            return
        name, master = words[1], words[2]
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                break
        else:
            return
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = (round(size * self.dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.insts[name] = (master, db.Box(x, y, x + width, y + height))

    def pin(self, line):
        words = line.split()
        if words[:1] == ["-"]:
            self.current_pin = words[1]
        if ("PLACED" in words or "FIXED" in words) and getattr(self, "current_pin", None):
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            self.pins[self.current_pin] = db.Point(int(words[at + 2]), int(words[at + 3]))

    def route(self, net, line):
        for piece in line.split("NEW "):
            words = piece.split(None, 1)
            if len(words) < 2:
                continue
            layer = words[0]
            body = words[1].split(" RECT ")[0]
            points = []
            for x, y in POINT.findall(body):
                last = points[-1] if points else None
                x = last.x if x == "*" else int(x)
                y = last.y if y == "*" else int(y)
                points.append(db.Point(x, y))
            if len(points) >= 2:
                self.routes.setdefault(net, []).append((layer, points))

    def macros(self):
        return {name: box for name, (master, box) in self.insts.items() if master.startswith("fake")}

    def logic(self):
        return {name: (master, box) for name, (master, box) in self.insts.items()
                if not PHYSICAL.search(master) and not master.startswith("fake")}


def macro_role(name):
    bank = re.match(r"g_bank\[(\d+)\]\.", name)
    role = re.sub(r"^(g_bank\[\d+\]\.)?u_", "", name.replace(".u_macro", ""))
    role = role.replace("_", " ")
    return f"{role} {bank.group(1)}" if bank else role


class Picture:
    def __init__(self, design):
        self.design = design
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design.dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, fill=True, width=1, frame=None, on_top=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, fill, width, frame or colour, on_top))
        return index

    def um(self, value):
        return int(round(value * self.design.dbu))

    def text(self, layer, string, x, y, height, vertical=False):
        region = self.font.text(string, self.layout.dbu, height / 0.7)
        if vertical:
            region = region.transformed(db.Trans(db.Trans.R90))
        box = region.bbox()
        region.move(x - box.left, y - box.bottom)
        self.top.shapes(layer).insert(region)
        return region.bbox()

    def text_centered(self, layer, string, centre, height, vertical=False):
        region = self.font.text(string, self.layout.dbu, height / 0.7)
        if vertical:
            region = region.transformed(db.Trans(db.Trans.R90))
        region.move(centre.x - region.bbox().center().x, centre.y - region.bbox().center().y)
        self.top.shapes(layer).insert(region)

    def outline(self, layer, box, width):
        inner = box.enlarged(-width, -width)
        self.top.shapes(layer).insert(db.Region(box) - db.Region(inner))

    def frame(self, title):
        x0, y0, x1, y1 = self.design.die
        outline = self.layer("#000000", on_top=True)
        self.outline(outline, db.Box(x0, y0, x1, y1), self.um(0.4))
        self.ink = self.layer("#000000", on_top=True)
        self.text(self.ink, title, x0, y1 + self.um(4), 5.0)

    def macros(self, fill, labels=True):
        box_layer = self.layer(fill)
        edge = self.layer("#000000")
        for name, box in sorted(self.design.macros().items()):
            self.top.shapes(box_layer).insert(box)
            self.outline(edge, box, self.um(0.35))
            if labels:
                vertical = box.height() > box.width()
                along = (box.height() if vertical else box.width()) * self.layout.dbu
                role = macro_role(name).upper()
                height = min(1.8, 0.85 * along / (len(role) * 0.86))
                self.text_centered(self.ink, role, box.center(), height, vertical)

    def legend(self, rows, heading, notes=()):
        x = self.design.die[2] + self.um(10)
        y = self.design.die[3] - self.um(6)
        self.text(self.ink, heading, x, y, 4.0)
        y -= self.um(12)
        for colour, label in rows:
            swatch = self.layer(colour, frame="#000000" if colour == "#ffffff" else None)
            self.top.shapes(swatch).insert(db.Box(x, y, x + self.um(6), y + self.um(4)))
            self.text(self.ink, label.upper(), x + self.um(9), y + self.um(0.5), 3.0)
            y -= self.um(7)
        y -= self.um(3)
        for note in notes:
            self.text(self.ink, note.upper(), x, y, 2.4)
            y -= self.um(5)

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # later layers are drawn over earlier ones, and text over all
        for index, colour, fill, line, frame, _ in sorted(self.layers, key=lambda layer: layer[5]):
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0 if fill else 1
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        box = self.top.dbbox().enlarged(4, 4)
        view.zoom_box(box)
        height = int(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 0, 0, box, False)
        print(f"layout-pictures: {path}, {width} by {height} pixels, {os.path.getsize(path)} bytes")


def unit_of(name):
    for index, (_, _, _, patterns) in enumerate(UNITS):
        if any(re.match(pattern, name) for pattern in patterns):
            return index
    return None


def assign_units(design, logic, max_fanout):
    rest = len(UNITS)
    unit = {}
    for name in logic:
        if name.startswith("_") or re.match(r"(rebuffer|hold|remap|load_slew)\d", name):
            continue
        found = unit_of(name)
        unit[name] = rest if found is None else found
    seeds = collections.Counter(unit.values())
    for label, _, _, patterns in UNITS:
        for pattern in patterns:
            if not any(re.match(pattern, name) for name in unit):
                fail(f"no instance of the {label} matches {pattern} in the layout")

    neighbours = collections.defaultdict(list)
    for pins in design.nets.values():
        members = [inst for inst, _ in pins if inst != "PIN" and inst in logic]
        if 2 <= len(members) <= max_fanout:
            for inst in members:
                neighbours[inst].append(members)

    # logic without a module path takes the unit that most of its neighbours have
    frontier = [name for name in logic if name not in unit]
    rounds = 0
    while frontier:
        rounds += 1
        decided = {}
        for name in frontier:
            votes = collections.Counter()
            for members in neighbours.get(name, ()):
                for other in members:
                    if other != name and other in unit:
                        votes[unit[other]] += 1
            if votes:
                decided[name] = min(votes, key=lambda key: (-votes[key], key))
        if not decided:
            break
        unit.update(decided)
        frontier = [name for name in frontier if name not in decided]
    for name in frontier:
        unit[name] = rest
    return unit, seeds, rounds, len(frontier)


def placement(arguments, sizes):
    design = Design(arguments.def_file, sizes)
    logic = design.logic()
    unit, seeds, rounds, unreached = assign_units(design, logic, arguments.max_fanout)
    picture = Picture(design)
    picture.frame(arguments.title)

    colours = [colour for _, _, colour, _ in UNITS] + [REST[2]]
    layers = [picture.layer(colour) for colour in colours]
    counts = collections.Counter()
    for name, (master, box) in logic.items():
        index = unit[name]
        picture.top.shapes(layers[index]).insert(box)
        counts[index] += 1
    picture.macros("#ffffff")

    # pipe and lane numbers at the middle of their registers
    groups = collections.defaultdict(list)
    for name in logic:
        found = re.match(r"u_debit\.g_pipe\[(\d+)\]|u_rebalance\.g_lane\[(\d+)\]", name)
        if found:
            tag = f"P{found.group(1)}" if found.group(1) else f"L{found.group(2)}"
            groups[tag].append(logic[name][1].center())
    label = picture.layer("#000000", on_top=True)
    for tag, points in sorted(groups.items()):
        xs = sorted(point.x for point in points)
        ys = sorted(point.y for point in points)
        picture.text_centered(label, tag, db.Point(xs[len(xs) // 2], ys[len(ys) // 2]), 4.0)

    rows = []
    for index, (label_text, names, colour, _) in enumerate(UNITS):
        rows.append((colour, f"{label_text}: {names}, {counts[index]} cells"))
    rows.append((REST[2], f"{REST[0]}: {REST[1]}, {counts[len(UNITS)]} cells"))
    rows.append(("#ffffff", "SRAM macro, labelled by role"))
    seeded = sum(seeds.values())
    notes = [
        f"{seeded} cells carry a module path, mostly registers;",
        f"the other {len(logic) - seeded} logic cells take the unit of most of",
        f"the cells they share a net with (nets up to {arguments.max_fanout} pins,",
        f"{rounds} rounds, {unreached} cells unreached and grey).",
        "P0 to P8 mark the bucket pipes, L0 and L1 the lanes,",
        "at the median of their cells. Fill and tap cells not drawn.",
    ]
    picture.legend(rows, "PLACEMENT BY UNIT", notes)
    for index, (label_text, _, _, _) in enumerate(UNITS):
        print(f"layout-pictures: {label_text}: {seeds[index]} named, {counts[index]} drawn")
    print(f"layout-pictures: other: {counts[len(UNITS)]} drawn, {unreached} unreached after {rounds} rounds")
    picture.save(arguments.png, arguments.width)


def clock_tree(arguments, sizes):
    design = Design(arguments.def_file, sizes, clock_routes=True)
    output_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            output_net.setdefault(inst, {})[pin] = net

    root = None
    for net, pins in design.nets.items():
        if ("PIN", arguments.clock) in pins:
            root = net
    if root is None:
        fail(f"no net on the port {arguments.clock}")
    if arguments.clock not in design.pins:
        fail(f"no placed port {arguments.clock}")

    # down the tree through buffers, inverters and clock gates
    depth = {root: 0}
    buffers = {}
    feeds = set()
    sinks = collections.Counter()
    queue = collections.deque([root])
    while queue:
        net = queue.popleft()
        for inst, pin in design.nets.get(net, ()):
            if inst == "PIN" or inst not in design.insts:
                continue
            master = design.insts[inst][0]
            if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                out = output_net.get(inst, {}).get("Y")
            elif master.startswith("ICG") and pin == "CLK":
                out = output_net.get(inst, {}).get("GCLK")
            elif pin in ("Y", "GCLK"):
                continue
            else:
                sinks["macro" if master.startswith("fake") else "register" if pin == "CLK" else "other"] += 1
                continue
            feeds.add(net)
            if out and out not in depth:
                depth[out] = depth[net] + 1
                buffers[inst] = ("gate" if master.startswith("ICG") else "buffer", depth[net] + 1)
                queue.append(out)
    routed = sum(1 for net in depth if net in design.routes)
    if routed < len(depth):
        fail(f"{len(depth) - routed} of {len(depth)} nets of the {arguments.clock} tree have no routing")

    picture = Picture(design)
    picture.frame(arguments.title)
    faint = picture.layer("#ececec")
    for master, box in design.logic().values():
        picture.top.shapes(faint).insert(box)
    picture.macros("#f4f4f4", labels=False)

    # leaf nets first, so that the branches and the trunk are drawn over them
    trunk_nets = [net for net in depth if design.net_rules.get(net) == "clock_trunk"]
    root_depth = max((depth[net] for net in trunk_nets), default=0)
    branch_depths = sorted({depth[net] for net in depth if net in feeds and depth[net] > root_depth})
    ramp = ["#08519c", "#3182bd", "#2ca25f", "#31a354", "#d95f0e", "#a63603", "#7a0177", "#49006a"]
    leaf_layer = picture.layer("#fcbba1")
    branch_layers = {}
    for rank, level in enumerate(branch_depths):
        colour = ramp[min(rank * len(ramp) // max(len(branch_depths), 1), len(ramp) - 1)]
        branch_layers[level] = (picture.layer(colour, width=3), colour)
    trunk = picture.layer("#000000", width=5)
    counts = collections.Counter()
    for net, level in depth.items():
        if level <= root_depth:
            target, kind = trunk, "trunk"
        elif net in feeds:
            target, kind = branch_layers[level][0], level
        else:
            target, kind = leaf_layer, "leaf"
        for _, points in design.routes[net]:
            for start, end in zip(points, points[1:]):
                picture.top.shapes(target).insert(db.Edge(start, end))
        counts[kind] += 1

    marker = picture.layer("#000000")
    gate_marker = picture.layer("#e7298a")
    half = picture.um(0.6)
    for inst, (kind, _) in buffers.items():
        centre = design.insts[inst][1].center()
        target = gate_marker if kind == "gate" else marker
        picture.top.shapes(target).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    pin = design.pins[arguments.clock]
    port = picture.layer("#d73027")
    picture.top.shapes(port).insert(db.Box(pin.x - picture.um(2.5), pin.y, pin.x + picture.um(2.5), pin.y + picture.um(5)))
    picture.text(picture.ink, arguments.clock.upper(), pin.x + picture.um(4), pin.y + picture.um(4), 3.5)

    rows = [("#000000", f"port to the tree's root, {count(counts['trunk'], 'net')}, {len(trunk_nets)} on the trunk rule")]
    for level in branch_depths:
        rows.append((branch_layers[level][1], f"branch after {level} stages, {count(counts[level], 'net')}"))
    rows.append(("#fcbba1", f"leaf nets to registers and macros, {count(counts['leaf'], 'net')}"))
    rows.append(("#000000", f"buffer or inverter, {sum(1 for k, _ in buffers.values() if k == 'buffer')}"))
    rows.append(("#e7298a", f"clock gate, {sum(1 for k, _ in buffers.values() if k == 'gate')}"))
    notes = [
        f"{sinks['register']} register and {sinks['macro']} macro clock pins,",
        f"{count(sinks['other'], 'other load')},",
        f"{len(depth)} routed nets from the port {arguments.clock}.",
        "Wires drawn as their centre lines.",
    ]
    picture.legend(rows, f"CLOCK TREE OF {arguments.clock.upper()}", notes)
    print(f"layout-pictures: {len(depth)} nets, {len(buffers)} buffers and gates, {max(depth.values())} stages, "
          f"{sinks['register']} register pins, {sinks['macro']} macro pins")
    picture.save(arguments.png, arguments.width)


def read_report(path):
    tiles = []
    kind = None
    figures = None
    with open(path) as report:
        for line in report:
            stripped = line.strip()
            if stripped.startswith("violation type:"):
                kind = stripped.split(":", 1)[1].strip()
            elif stripped.startswith("comment:"):
                figures = dict(re.findall(r"(\w+):(-?\d+)", stripped))
            elif stripped.startswith("bbox"):
                numbers = [float(n) for n in re.findall(r"-?\d+\.\d+", stripped)]
                if len(numbers) != 4 or figures is None or kind is None:
                    fail(f"{path}: cannot read the line '{stripped}'")
                tiles.append((kind, figures, numbers))
                kind = figures = None
    return tiles


def congestion(arguments, sizes):
    design = Design(arguments.def_file, sizes)
    for path in (arguments.map, arguments.stage_report, arguments.rerun_report):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    cells = []
    with open(arguments.map) as table:
        header = None
        for line in table:
            if line.startswith("#"):
                continue
            words = line.split()
            if header is None:
                header = words
                continue
            row = dict(zip(header, (int(word) for word in words)))
            if len(row) != 8:
                fail(f"{arguments.map}: cannot read the line '{line.strip()}'")
            cells.append(row)
    if not cells:
        fail(f"{arguments.map} holds no gcells")
    stage = read_report(arguments.stage_report)
    rerun = read_report(arguments.rerun_report)

    picture = Picture(design)
    picture.frame(arguments.title)
    # a gcell whose tracks are all taken by blockages is exactly full, so full and over are apart
    bins = [(0.5, "#ffffff"), (0.7, "#fee8c8"), (0.85, "#fdbb84"), (1.0, "#fc8d59"), (1.0001, "#d7301f"),
            (None, "#000000")]
    layers = [picture.layer(colour) for _, colour in bins]
    counts = collections.Counter()
    for row in cells:
        ratios = [row[f"{side}_usage"] / row[f"{side}_capacity"]
                  for side in ("h", "v") if row[f"{side}_capacity"] > 0]
        if not ratios:
            continue
        ratio = max(ratios)
        index = next(i for i, (limit, _) in enumerate(bins) if limit is None or ratio < limit)
        counts[index] += 1
        if index:
            picture.top.shapes(layers[index]).insert(db.Box(row["x0"], row["y0"], row["x1"], row["y1"]))
    picture.macros("#dddddd")

    over = picture.layer("#0570b0", fill=False, width=2, on_top=True)
    for kind, figures, (x0, y0, x1, y1) in stage:
        box = db.Box(picture.um(x0), picture.um(y0), picture.um(x1), picture.um(y1)).enlarged(picture.um(0.6), picture.um(0.6))
        picture.top.shapes(over).insert(box)

    with open(arguments.stage_report, "rb") as one, open(arguments.rerun_report, "rb") as other:
        same = one.read() == other.read()
    labels = ["under 50%", "50 to 70%", "70 to 85%", "85 to 100%", "exactly 100%", "over 100%"]
    rows = [(colour, f"{labels[i]} of the tracks, {counts[i]} gcells") for i, (_, colour) in enumerate(bins)]
    rows.append(("#dddddd", "SRAM macro"))
    rows.append(("#0570b0", "tile over capacity in the stage's report"))
    notes = [
        "Share of each gcell's tracks on M2 to M7 taken by wires,",
        "blockages and the routing adjustment, the larger of the",
        "horizontal and the vertical share. The route stage is run",
        "again on its input up to its last global route, whose",
        "grid the routed database does not keep.",
        f"Blue squares: the {len(stage)} tiles over capacity in the",
        "route stage's report. The rerun's report is " + ("the same file." if same else
                                                          f"different, with {len(rerun)} tiles."),
    ]
    picture.legend(rows, "ROUTING CONGESTION AFTER GLOBAL ROUTE", notes)
    print(f"layout-pictures: {len(cells)} gcells, {len(stage)} tiles in the stage's report, "
          f"{len(rerun)} in the rerun's, {'same' if same else 'different'} files")
    picture.save(arguments.png, arguments.width)


def main():
    parser = argparse.ArgumentParser(description="pictures of a routed layout from its DEF")
    parser.add_argument("kind", choices=("placement", "clock", "congestion"))
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--title", default="")
    parser.add_argument("--max-fanout", type=int, default=24)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--trunk-layers", default="M6 and M7")
    parser.add_argument("--map")
    parser.add_argument("--stage-report")
    parser.add_argument("--rerun-report")
    arguments = parser.parse_args()
    if arguments.width < 1600:
        fail("pictures are at least 1,600 pixels wide")
    if not os.path.isfile(arguments.def_file):
        fail(f"no file {arguments.def_file}")
    sizes = read_sizes(arguments.lef_dir)
    if arguments.kind == "congestion" and not (arguments.map and arguments.stage_report and arguments.rerun_report):
        fail("congestion needs --map, --stage-report and --rerun-report")
    {"placement": placement, "clock": clock_tree, "congestion": congestion}[arguments.kind](arguments, sizes)


if __name__ == "__main__":
    main()
