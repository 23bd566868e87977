#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import sys
import tomllib

ASPECT_RATIO = 1.5
ROW_HEIGHT = 0.27
CHAINS = 32
BALANCE_PCT = 1.0
MAX_HOP_UM = 30.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
CORNER_REACH_UM = 10.0
MIN_CHANNEL_UM = 2.0
LOCKUP_MASTER = "DLLx1_ASAP7_75t_R"
PASS_CELLS = ("BUF", "HB", "INV", "CKINV")
BANK_MACRO = "fakeregfile_128x64"
ESTIMATOR_MACRO = "fakeram7_128x64"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
BAD_CASE = os.path.join(ROOT, "tests", "cases", "floorplan_bad")
LIMITS = os.path.join(ROOT, "signoff", "rrb.limits.toml")


def read_settings(folder):
    settings = {}
    for name in ("floorplan", "place"):
        path = os.path.join(folder, name + ".tcl")
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = re.match(r"set (\w+) (.*)$", line)
                if not match:
                    raise SystemExit(f"{path}: unread line: {line}")
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pin_x = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin and master in (BANK_MACRO, ESTIMATOR_MACRO):
                    pin_x.setdefault(master, []).append(float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    sides = {}
    for master, xs in pin_x.items():
        width = sizes[master][0]
        sides[master] = "west" if max(xs) < width / 2 else "east"
    return sizes, sides


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": {}, "wire_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                    design["die"] = numbers[:2] + numbers[-2:]
                elif text.startswith("ROW "):
                    words = text.split()
                    design.setdefault("rows", []).append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                else:
                    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        if text.startswith(name + " "):
                            section = name
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                place = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
                design["components"][words[1]] = {"master": words[2], "place": place}
            elif section == "PINS":
                joined = " ".join(words)
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", joined)
                layer = re.search(r"\+ LAYER (\w+)", joined)
                if re.search(r"\+ USE (POWER|GROUND)", joined):
                    continue
                design["pins"][words[1]] = {
                    "place": (float(match.group(2)), float(match.group(3))) if match else None,
                    "layer": layer.group(1) if layer else None,
                }
            elif section == "NETS":
                joined = " ".join(words)
                head = joined.split(" + ")[0]
                terms = re.findall(r"\( (\S+) (\S+) \)", head)
                design["nets"][words[1]] = terms
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", joined):
                    design["wire_layers"].add(layer)
            elif section == "SPECIALNETS":
                layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", " ".join(words)))
                design["special_layers"][words[1]] = layers
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    rows = design.get("rows", [])
    if rows:
        design["core"] = [min(x for x, _, _, _ in rows) / dbu, min(y for _, y, _, _ in rows) / dbu,
                          max(x + count * step for x, _, count, step in rows) / dbu,
                          max(y for _, y, _, _ in rows) / dbu + ROW_HEIGHT]
    for component in design["components"].values():
        if component["place"]:
            x, y, orient = component["place"]
            component["place"] = (x / dbu, y / dbu, orient)
    for pin in design["pins"].values():
        if pin["place"]:
            pin["place"] = (pin["place"][0] / dbu, pin["place"][1] / dbu)
    return design


def plain(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = []
        self.passed = []

    def rule(self, name, ok, detail):
        if ok:
            self.passed.append(name)
        else:
            self.failures.append(name)
            print(f"FAIL {name}: {detail}")


def box(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_goal(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    found = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(found) != 1:
        raise SystemExit(f"{path}: no single goal with a maximum for die_area_um2")
    return float(found[0])


def read_box(settings, name):
    words = settings.get(name, "").split()
    if len(words) != 4:
        raise SystemExit(f"settings: {name} must be four numbers, not {settings.get(name)!r}")
    return [float(word) for word in words]


def same_box(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def ratio(box):
    return (box[2] - box[0]) / (box[3] - box[1])


def check_outline(check, design, record, settings, sizes, goal):
    die_box = read_box(settings, "die_box")
    core_box = read_box(settings, "core_box")
    check.rule("settings/goal", area(die_box) <= goal, f"die_box {die_box} is {area(die_box):.1f} um2, goal at most {goal:.0f}")
    check.rule("settings/aspect", abs(ratio(core_box) - ASPECT_RATIO) < 0.015,
               f"core_box {core_box} is {ratio(core_box):.3f}:1, target {ASPECT_RATIO}")
    check.rule("settings/core_inside", die_box[0] <= core_box[0] < core_box[2] <= die_box[2] and die_box[1] <= core_box[1] < core_box[3] <= die_box[3],
               f"core_box {core_box} leaves die_box {die_box}")

    die = design["die"]
    core = design.get("core")
    check.rule("outline/die", same_box(die, die_box), f"die {die}, settings {die_box}")
    check.rule("outline/goal", area(die) <= goal, f"die {area(die):.1f} um2, goal at most {goal:.0f}")
    check.rule("outline/core", core is not None and same_box(core, core_box), f"rows span {core}, settings {core_box}")
    if core is None:
        return
    check.rule("outline/aspect", abs(ratio(core) - ASPECT_RATIO) < 0.015, f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    check.rule("outline/record", abs(record["core_width_um"] - (core_box[2] - core_box[0])) < 0.001 and
               abs(record["core_height_um"] - (core_box[3] - core_box[1])) < 0.001,
               f"the floorplan made a core of {record['core_width_um']} x {record['core_height_um']} um")

    # utilization of the placed design, taps and buffers included
    cell_area = macro_area = 0.0
    cells = 0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        if master in (BANK_MACRO, ESTIMATOR_MACRO):
            macro_area += sizes[master][0] * sizes[master][1]
        else:
            cell_area += sizes[master][0] * sizes[master][1]
            cells += 1
    check.rule("outline/cell_sizes", not unknown, f"no size for {len(unknown)} masters, first {sorted(unknown)[:3]}")
    print(f"outline: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {area(die):.1f} um2 (goal at most {goal:.0f}), "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {area(core):.1f} um2")
    print(f"utilization: {100 * (cell_area + macro_area) / area(core):.2f}% placed ({cells} cells of {cell_area:.1f} um2, "
          f"macros {macro_area:.1f} um2), {100 * record['utilization']:.2f}% at the floorplan")


def find_macro(macros, pattern):
    found = [name for name in macros if re.search(pattern, plain(name))]
    return found[0] if len(found) == 1 else None


def check_macros(check, design, sizes, sides, settings):
    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in (BANK_MACRO, ESTIMATOR_MACRO)}
    core = read_box(settings, "core_box")
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])

    boxes = {}
    for name, component in macros.items():
        if not component["place"]:
            check.rule("macros/placed", False, f"{plain(name)} has no place")
            continue
        boxes[name] = box(component, sizes)
        inside = boxes[name][0] >= core[0] - 1e-6 and boxes[name][1] >= core[1] - 1e-6 and \
            boxes[name][2] <= core[2] + 1e-6 and boxes[name][3] <= core[3] + 1e-6
        check.rule("macros/inside", inside, f"{plain(name)} at {boxes[name]} leaves the core {core}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            check.rule("macros/overlap", not overlap(boxes[first], boxes[second]), f"{plain(first)} overlaps {plain(second)}")

    # keep-outs
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    intruders = []
    for name, component in components.items():
        if name in macros or not component["place"] or component["master"] not in sizes:
            continue
        cell = box(component, sizes)
        inner = (cell[0] + 1e-3, cell[1] + 1e-3, cell[2] - 1e-3, cell[3] - 1e-3)
        if any(overlap(inner, halo) for halo in halos):
            intruders.append(plain(name))
    check.rule("keepouts/halo", not intruders, f"{len(intruders)} cells inside macro halos, first {intruders[:3]}")

    # pins face a channel
    for name, component in macros.items():
        if name not in boxes:
            continue
        side = sides[component["master"]]
        if component["place"][2] in ("FN", "S"):
            side = "east" if side == "west" else "west"
        left, bottom, right, top = boxes[name]
        if side == "west":
            edge = left
            neighbours = [b[2] for other, b in boxes.items() if other != name and b[2] <= left + 1e-6 and b[1] < top and bottom < b[3]]
            gap = edge - max(neighbours + [core[0]])
        else:
            edge = right
            neighbours = [b[0] for other, b in boxes.items() if other != name and b[0] >= right - 1e-6 and b[1] < top and bottom < b[3]]
            gap = min(neighbours + [core[2]]) - edge
        check.rule("macros/channel", gap >= MIN_CHANNEL_UM, f"{plain(name)} faces {gap:.2f} um on its {side} pin edge")

    # north row of bank pairs, group pair in the middle
    pairs = []
    for bank in range(8):
        lo = find_macro(boxes, rf"g_bank\[{bank}\]\.u_bucket_lo\b")
        hi = find_macro(boxes, rf"g_bank\[{bank}\]\.u_bucket_hi\b")
        pairs.append((f"bank {bank}", lo, hi))
    group = (f"group", find_macro(boxes, r"\bu_group_lo\b"), find_macro(boxes, r"\bu_group_hi\b"))
    row = pairs[:4] + [group] + pairs[4:]
    missing = [label for label, lo, hi in row if lo is None or hi is None]
    check.rule("macros/north_row_complete", not missing, f"missing pairs: {missing}")
    previous = None
    for label, lo, hi in row:
        if lo is None or hi is None:
            continue
        lo_box, hi_box = boxes[lo], boxes[hi]
        flush = core[3] - lo_box[3] < ROW_HEIGHT and core[3] - hi_box[3] < ROW_HEIGHT
        check.rule("macros/north_row", flush, f"{label} pair is not flush with the north edge of the core")
        check.rule("macros/pair_orientation",
                   macros[lo]["place"][2] == "FN" and macros[hi]["place"][2] == "N" and lo_box[2] <= hi_box[0],
                   f"{label}: lo {macros[lo]['place'][2]} at x {lo_box[0]:.2f}, hi {macros[hi]['place'][2]} at x {hi_box[0]:.2f}; lo is mirrored and west of hi")
        if previous is not None:
            check.rule("macros/row_order", lo_box[0] >= previous - 1e-6, f"{label} pair lies west of the pair before it")
        previous = hi_box[2]

    # second row: estimators under their banks, group limits and scratch in the middle
    estimator_tops = set()
    for bank, (label, lo, hi) in enumerate(pairs):
        estimator = find_macro(boxes, rf"g_bank\[{bank}\]\.u_estimator\b")
        if estimator is None or lo is None or hi is None:
            check.rule("macros/estimator", False, f"estimator or pair of bank {bank} missing")
            continue
        column = (boxes[lo][0], boxes[hi][2])
        own = boxes[estimator]
        under = own[3] <= boxes[lo][1] and own[0] < column[1] and column[0] < own[2]
        check.rule("macros/estimator", under, f"estimator {bank} at x {own[0]:.2f}-{own[2]:.2f} is not under its pair {column[0]:.2f}-{column[1]:.2f}")
        estimator_tops.add(round(own[3], 3))
    check.rule("macros/estimator_row", len(estimator_tops) <= 1, f"estimator tops at {sorted(estimator_tops)}")
    for label, pattern in (("group limits", r"\bu_group_limits\b"), ("scratch", r"\bu_scratch\b")):
        name = find_macro(boxes, pattern)
        if name is None or group[1] is None or group[2] is None:
            check.rule("macros/centre", False, f"{label} or the group pair missing")
            continue
        middle = (boxes[group[1]][0], boxes[group[2]][2])
        check.rule("macros/centre", boxes[name][0] < middle[1] and middle[0] < boxes[name][2] and boxes[name][3] <= boxes[group[1]][1],
                   f"{label} at x {boxes[name][0]:.2f}-{boxes[name][2]:.2f} is not under the group pair {middle[0]:.2f}-{middle[1]:.2f}")


def check_pins(check, design, settings):
    die = design["die"]
    ports = design["pins"]
    sides = {"north": settings["north_pins"].split(), "east": settings["east_pins"].split(),
             "south": settings["test_pins"].split() + ["scan_in*", "scan_out*"]}
    corner = settings["corner_pins"].split()
    for name, pin in ports.items():
        if pin["place"] is None:
            check.rule("pins/placed", False, f"{name} has no place")
            continue
        x, y = pin["place"]
        base = name.split("[")[0]
        if base in corner:
            check.rule("pins/corner", (y - die[1] < 1 or x - die[0] < 1) and x - die[0] < CORNER_REACH_UM and y - die[1] < CORNER_REACH_UM,
                       f"{name} at ({x:.2f}, {y:.2f}) is not at the southwest corner")
            continue
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatch(name, p) or fnmatch.fnmatch(base, p) for p in patterns)]
        if not wanted:
            check.rule("pins/side", False, f"{name} has no side in the settings")
            continue
        actual = {"north": abs(y - die[3]) < 1, "east": abs(x - die[2]) < 1, "south": abs(y - die[1]) < 1}
        check.rule("pins/side", actual[wanted[0]], f"{name} at ({x:.2f}, {y:.2f}) is not on the {wanted[0]} edge")
        layer = pin["layer"]
        if layer:
            check.rule("layers/pins", int(layer[1:]) <= TOP_SIGNAL_LAYER, f"{name} on {layer}")


def center(component, sizes):
    left, bottom, right, top = box(component, sizes)
    return ((left + right) / 2, (bottom + top) / 2)


def check_chains(check, design, sizes, chains, settings):
    components = design["components"]
    check.rule("settings/chains", int(settings["scan_chains"]) == CHAINS, f"scan_chains {settings['scan_chains']}, target {CHAINS}")
    check.rule("settings/balance", float(settings["scan_balance_pct"]) <= BALANCE_PCT, f"scan_balance_pct {settings['scan_balance_pct']}")
    check.rule("settings/hop", float(settings["scan_max_hop"]) <= MAX_HOP_UM, f"scan_max_hop {settings['scan_max_hop']}")
    listed = chains["chains"]
    check.rule("chains/count", len(listed) == CHAINS, f"{len(listed)} chains, target {CHAINS}")
    lengths = [sum(1 for cell in chain["cells"] if not cell.get("lockup")) for chain in listed]
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        check.rule("chains/balance", spread <= BALANCE_PCT, f"lengths {min(lengths)} to {max(lengths)}, {spread:.2f}% apart")

    # which net each pin of each cell is on
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(plain(inst), pin)] = net
    clock_of = {}
    for chain in listed:
        for cell in chain["cells"]:
            clock_of[plain(cell["cell"])] = cell["clock"]

    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if pin in ("Y", "QN", "Q") or inst == "PIN":
                drivers.setdefault(net, []).append((inst, pin))

    on_chain = set()
    longest = 0.0
    for chain in listed:
        cells = chain["cells"]
        previous = None
        for cell in cells:
            name = cell["cell"]
            component = components.get(name) or components.get(name.replace("[", "\\[").replace("]", "\\]"))
            if component is None or not component["place"]:
                check.rule("chains/cells", False, f"{chain['name']}: {name} is not placed")
                previous = None
                continue
            on_chain.add(plain(name))
            if cell.get("lockup"):
                check.rule("chains/lockup_master", component["master"] == LOCKUP_MASTER, f"{name} is {component['master']}")
            if previous is not None:
                hop = abs(center(component, sizes)[0] - previous[1][0]) + abs(center(component, sizes)[1] - previous[1][1])
                longest = max(longest, hop)
                check.rule("chains/hop", hop <= MAX_HOP_UM, f"{chain['name']}: {hop:.1f} um from {previous[0]} to {name}")
                out_pin = "Q" if previous[2] else "QN"
                if pin_net:
                    driver = chain_driver(design, pin_net, drivers, plain(name), "D" if cell.get("lockup") else "SI")
                    check.rule("chains/wiring", driver == (plain(previous[0]), out_pin),
                               f"{chain['name']}: {previous[0]}/{out_pin} does not drive {name}")
                if not cell.get("lockup") and not previous[2]:
                    check.rule("chains/lockup", previous[3] == cell["clock"],
                               f"{chain['name']}: {previous[0]} on {previous[3]} meets {name} on {cell['clock']} with no lockup latch")
            previous = (name, center(component, sizes), bool(cell.get("lockup")), cell["clock"])

        # no chain ends on the first stage of a synchronizer
        last = plain(cells[-1]["cell"]) if cells else None
        if last and pin_net:
            kind, source = data_source(design, pin_net, drivers, last)
            first_stage = (kind == "flop" and clock_of.get(source) != clock_of.get(last)) or \
                (kind == "port" and source in settings["asynchronous_inputs"].split())
            check.rule("chains/end", not first_stage, f"{chain['name']} ends on {last}, whose data comes from {kind} {source}")
    scan_flops = {plain(name) for name, c in components.items() if c["master"].startswith("SDFH")}
    left_off = sorted(scan_flops - on_chain)
    check.rule("chains/coverage", not left_off, f"{len(left_off)} scan flops on no chain, first {left_off[:3]}")
    print(f"chains: {len(listed)}, lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}, longest hop {longest:.1f} um")


def chain_driver(design, pin_net, drivers, inst, pin):
    net = pin_net.get((inst, pin))
    inversions = 0
    for _ in range(16):
        found = [(i, p) for i, p in drivers.get(net, []) if i != "PIN"]
        if len(found) != 1:
            return None
        driver, output = found[0]
        master = design["components"].get(driver, {}).get("master", "")
        if master.startswith(PASS_CELLS):
            inversions += master.startswith(("INV", "CKINV"))
            net = pin_net.get((plain(driver), "A"))
            continue
        return (plain(driver), output) if inversions % 2 == 0 else None
    return None


def data_source(design, pin_net, drivers, inst):
    net = pin_net.get((inst, "D"))
    for _ in range(8):
        if net is None:
            return "none", None
        for term_inst, pin in drivers.get(net, []):
            if term_inst == "PIN":
                return "port", pin
            master = design["components"].get(term_inst, {}).get("master", "")
            if pin in ("QN", "Q") and master.startswith(("SDF", "DFF", "DLL", "DHL")):
                return "flop", plain(term_inst)
            if master.startswith(PASS_CELLS):
                net = pin_net.get((plain(term_inst), "A"))
                break
            return "logic", plain(term_inst)
        else:
            return "none", None
    return "logic", None


def check_layers(check, design, settings):
    top = settings["signal_layers"].split("-")[-1]
    check.rule("settings/layers", int(top[1:]) <= TOP_SIGNAL_LAYER, f"signal layers {settings['signal_layers']}")
    check.rule("settings/supply_layers", set(settings["supply_layers"].split()) == SUPPLY_LAYERS,
               f"supply layers {settings['supply_layers']}")
    high = sorted(layer for layer in design["wire_layers"] if layer.startswith("M") and int(layer[1:]) > TOP_SIGNAL_LAYER)
    check.rule("layers/signal", not high, f"signal wires on {high}")
    for net, layers in design["special_layers"].items():
        if layers & SUPPLY_LAYERS:
            check.rule("layers/supply", net in ("VDD", "VSS"), f"{net} on {sorted(layers & SUPPLY_LAYERS)}")


def run(def_path, record_path, chains_path, settings_folder, lef_paths, limits_path=LIMITS, chains_only=False):
    settings = read_settings(settings_folder)
    sizes, sides = read_lef_sizes(lef_paths)
    design = read_def(def_path)
    with open(chains_path) as handle:
        chains = json.load(handle)
    check = Check()
    if not chains_only:
        with open(record_path) as handle:
            record = json.load(handle)
        check_outline(check, design, record, settings, sizes, read_goal(limits_path))
        check_macros(check, design, sizes, sides, settings)
        check_pins(check, design, settings)
    check_chains(check, design, sizes, chains, settings)
    if not chains_only:
        check_layers(check, design, settings)
    failed = sorted(set(check.failures))
    kind = "scan chain" if chains_only else "floorplan"
    print(f"{kind} check: {len(set(check.passed) - set(failed))} rules passed, {len(failed)} failed")
    return failed


def platform_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise SystemExit("FLOW_HOME is not set, so the cell views cannot be found")
    paths = sorted(glob.glob(os.path.join(home, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(home, "platforms", "asap7", "lef", macro + ".lef") for macro in (BANK_MACRO, ESTIMATOR_MACRO)]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing or len(paths) < 3:
        raise SystemExit(f"cell views missing: {missing}")
    return paths


def self_test(chains_only=False):
    with open(os.path.join(BAD_CASE, "expected_failures.txt")) as handle:
        expected = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if chains_only:
        expected = {rule for rule in expected if rule.startswith("chains/")}
    failed = set(run(os.path.join(BAD_CASE, "placed.def"), os.path.join(BAD_CASE, "floorplan.json"),
                     os.path.join(BAD_CASE, "scan_chains.json"), os.path.join(BAD_CASE, "settings"), platform_lefs(),
                     chains_only=chains_only))
    unseen = sorted(expected - failed)
    if unseen:
        print(f"self-test: the bad case passed rules it breaks: {unseen}")
        return 1
    print(f"self-test: the bad case failed all {len(expected)} rules it breaks")
    return 0


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan rules of the placed layout, or the scan rules alone")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--record", help="outline figures of the floorplan stage")
    parser.add_argument("--chains", help="chain definitions of the scan stitch")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings"))
    parser.add_argument("--limits", default=LIMITS, help="the specification's limits, for the outline goal")
    parser.add_argument("--chains-only", action="store_true",
                        help="only the scan chain rules, for a routed layout in the order of its hand-off chains")
    parser.add_argument("--self-test", action="store_true", help="run the check on the bad case, which must fail")
    options = parser.parse_args()
    if options.self_test:
        return self_test(options.chains_only)
    if not options.def_file:
        parser.error("a DEF file is needed")
    folder = os.path.dirname(os.path.abspath(options.def_file))
    record = options.record or os.path.join(folder, "1_floorplan.json")
    chains = options.chains or os.path.join(folder, "scan_chains.json")
    failed = run(options.def_file, record, chains, options.settings, platform_lefs(), options.limits, options.chains_only)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
