#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

from layout_data import LayoutError, placed_box, read_def, read_lef

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
CELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
DIODE_CELL = "sg13g2_antennanp"

# The kit's deck takes a net as protected once any diffusion joins it, at
# whatever metal that happens, so a gate whose driver or diode joins only
# through a higher metal passes. The stricter copy drops that flag and counts
# each metal only until a diffusion of more than 0.16 um2 has joined the gate
# at that metal or below.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]

METAL_STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_STEPS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


class CheckError(Exception):
    pass


def kit_rules():
    """The kit's cumulative metal and via ratios without a diode (Ant.b, Ant.d)."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), DECK_DIR, "sg13g2_tech_default.json")
    try:
        with open(path) as rules_file:
            rules = json.load(rules_file)["drc_rules"]
        return float(rules["Ant_b"]), float(rules["Ant_d"])
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"kit rule values not read from {path}: {error}")


def build_deck(out_dir, metal_floor, via_floor):
    kit_dir = os.path.join(os.environ.get("PDK_ROOT", ""), DECK_DIR)
    kit_deck = os.path.join(kit_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        raise CheckError(f"no antenna deck at {kit_deck}")
    with open(kit_deck) as deck_file:
        text = deck_file.read()
    # list ratios from the floors up, so that the worst ones show under the limit too
    edits = DECK_EDITS + [
        (r"ant_b_ratio = drc_rules\['Ant_b'\]\.to_f", f"ant_b_ratio = {metal_floor:g}", 1),
        (r"ant_d_ratio = drc_rules\['Ant_d'\]\.to_f", f"ant_d_ratio = {via_floor:g}", 1),
    ]
    for pattern, replacement, expected in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            raise CheckError(f"kit deck changed: '{pattern}' matched {count} times, {expected} expected")

    # the copy runs from the build folder, so point it back at the kit's rule values
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{kit_dir}'", text)
    if count != 1:
        raise CheckError(f"kit deck changed: script_dir set {count} times")
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as deck_file:
        deck_file.write(text)
    return deck


def run_deck(deck, gds, top, report, log, timeout_minutes):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", "threads=1"]
    print("running", " ".join(command), flush=True)
    if os.path.exists(report):
        os.remove(report)
    start = time.monotonic()
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout_minutes * 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the deck did not finish within {timeout_minutes} minutes (log {log})")
    minutes = (time.monotonic() - start) / 60
    print(f"deck run time {minutes:.1f} min")
    if status != 0:
        raise CheckError(f"KLayout exited with {status} (log {log})")
    return minutes


def parse_point_list(text):
    return [tuple(float(number) for number in pair.split(",")) for pair in text.split(";")]


def shape_box(text):
    """Bounding box of a polygon, box or edge pair value of the report."""
    match = re.fullmatch(r"(polygon|box|edge-pair|edge): \((.*)\)", text.strip())
    if not match:
        return None
    points = parse_point_list(re.sub(r"[()|/]", ";", match.group(2)).replace(";;", ";").strip(";"))
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"report {path} not readable: {error}")
    if root.tag != "report-database" or any(root.find(part) is None for part in ("categories", "cells", "items")):
        raise CheckError(f"{path} is not a report database")
    if root.findtext("top-cell") != top:
        raise CheckError(f"{path} reports top cell {root.findtext('top-cell')}, {top} expected")

    # Items of a subcell stand for every placement of it. The report gives one
    # placement as an example, which is where they are located here.
    placements = {top: [(0.0, 0.0, "r0")]}
    for cell in root.find("cells").iter("cell"):
        name = cell.findtext("name")
        for reference in cell.iter("ref"):
            match = re.fullmatch(r"(r0|r90|r180|r270|m0|m45|m90|m135)(?: \*1)? (-?[\d.e+-]+),(-?[\d.e+-]+)",
                                 reference.findtext("trans", "").strip())
            if not match or reference.findtext("parent") != top:
                raise CheckError(f"{path}: placement of cell {name} not understood")
            placements.setdefault(name, []).append((float(match.group(2)), float(match.group(3)), match.group(1)))

    categories = {}
    for category in root.find("categories").iter("category"):
        categories[category.findtext("name")] = category.findtext("description", "")
    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell")
        if category not in categories:
            raise CheckError(f"{path}: item of unknown category {category}")
        if cell not in placements:
            raise CheckError(f"{path}: item in cell {cell}, which has no placement in {top}")
        box = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text.strip())
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif shape_box(text):
                box = shape_box(text)
            else:
                raise CheckError(f"{path}: value of {category} not understood: {text}")
        if box is None:
            raise CheckError(f"{path}: item of {category} without a shape")
        for x, y, rotation in placements[cell]:
            items.append({"category": category, "box": transform(box, x, y, rotation), "values": values, "cell": cell})
    return categories, items


def transform(box, x, y, rotation):
    corners = [(box[0], box[1]), (box[2], box[3])]
    turned = []
    for px, py in corners:
        if rotation == "r0":
            turned.append((px, py))
        elif rotation == "r90":
            turned.append((-py, px))
        elif rotation == "r180":
            turned.append((-px, -py))
        elif rotation == "r270":
            turned.append((py, -px))
        elif rotation == "m0":
            turned.append((px, -py))
        elif rotation == "m90":
            turned.append((-px, py))
        elif rotation == "m45":
            turned.append((py, px))
        else:
            turned.append((-py, -px))
    xs = [point[0] + x for point in turned]
    ys = [point[1] + y for point in turned]
    return (min(xs), min(ys), max(xs), max(ys))


def rule_limit(description):
    match = re.search(r"(?:=|:) *(\d+(?:\.\d+)?)\.? *$", description)
    return float(match.group(1)) if match else None


def classify(items, limits):
    """Each listed gate with its worst metal and via ratio, and per rule the items listed and over the limit."""
    counts = {}
    gates = {}
    for item in items:
        category = item["category"]
        rule, _, step = category.partition("_")
        if rule in ("Ant.b", "Ant.e"):
            family, tag = "metal", METAL_STEPS.get(step)
        elif rule in ("Ant.d", "Ant.f"):
            family, tag = "via", VIA_STEPS.get(step)
        else:
            raise CheckError(f"{category}: item at {item['box']} of a rule that gives no ratio")
        if tag is None or tag not in item["values"]:
            raise CheckError(f"{category}: item at {item['box']} carries no ratio {tag}")
        ratio = item["values"][tag]
        listed, over = counts.get(category, (0, 0))
        counts[category] = (listed + 1, over + (ratio > limits[family]))
        gate = gates.setdefault((family, item["box"]), {"family": family, "box": item["box"], "ratio": 0.0,
                                                        "steps": [], "values": item["values"],
                                                        "cell": item["cell"]})
        gate["steps"].append(step)
        if ratio > gate["ratio"]:
            gate["ratio"] = ratio
            gate["values"] = item["values"]
    return counts, list(gates.values())


def group_by_input(gates):
    """Gates of one input share every partial-net ratio: report them once."""
    groups = {}
    for gate in gates:
        signature = (gate["family"], tuple(sorted((name, round(value, 6)) for name, value in gate["values"].items())))
        group = groups.setdefault(signature, dict(gate, boxes=[]))
        group["boxes"].append(gate["box"])
    for group in groups.values():
        boxes = group["boxes"]
        group["box"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                        max(box[2] for box in boxes), max(box[3] for box in boxes))
    return sorted(groups.values(), key=lambda group: -group["ratio"])


def read_input_pins(paths):
    """Input pin shapes of each LEF macro, in um."""
    pins = {}
    for path in paths:
        macro = pin = None
        direction = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin, direction = words[1], None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "RECT" and pin and direction == "INPUT":
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    pins[macro].setdefault(pin, []).append((x0, y0, x1, y1))
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return pins


def local_point(point, place, size):
    x, y, orientation = place
    width, height = size
    dx, dy = point[0] - x, point[1] - y
    if orientation == "N":
        return dx, dy
    if orientation == "S":
        return width - dx, height - dy
    if orientation == "FN":
        return width - dx, dy
    if orientation == "FS":
        return dx, height - dy
    raise CheckError(f"orientation {orientation} not handled")


class CellInputs:
    """The input pin that a gate of a kit cell belongs to, traced through poly, contacts and Metal1."""

    def __init__(self, gds, pins):
        import klayout.db as db
        self.db = db
        self.gds = gds
        self.layout = db.Layout()
        self.layout.read(gds)
        self.pins = pins
        self.layers = {name: self.layout.layer(layer, 0) for name, layer in (("poly", 5), ("contact", 6), ("metal1", 8))}

    def region(self, cell, name):
        return self.db.Region(cell.begin_shapes_rec(self.layers[name])).merged()

    def box(self, x0, y0, x1, y1):
        return self.db.Region(self.db.DBox(x0, y0, x1, y1).to_itype(self.layout.dbu))

    def pin(self, master, point):
        cell = self.layout.cell(master)
        if cell is None:
            raise CheckError(f"{master} is not in {self.gds}")
        poly = self.region(cell, "poly").interacting(self.box(point[0] - 0.01, point[1] - 0.01,
                                                              point[0] + 0.01, point[1] + 0.01))
        if poly.is_empty():
            raise CheckError(f"no poly of {master} at ({point[0]:.3f}, {point[1]:.3f})")
        metal = self.region(cell, "metal1").interacting(self.region(cell, "contact").interacting(poly))
        for pin, shapes in self.pins.get(master, {}).items():
            if any(not metal.interacting(self.box(*shape)).is_empty() for shape in shapes):
                return pin
        return None


class Locator:
    """Finds the cell input under a gate and the net on it, in a DEF with its blocks' DEFs."""

    TILE = 20.0

    def __init__(self, def_path, block_defs, macros, cells):
        self.layout = read_def(def_path)
        self.macros = macros
        self.cells = cells
        self.blocks = {name: Locator(path, {}, macros, cells) for name, path in block_defs.items()}
        self.def_path = def_path
        self.tiles = {}
        for name, (master, place) in self.layout["components"].items():
            if master not in macros:
                raise CheckError(f"{name}: {master} is in no LEF file")
            if place is None or macros[master].get("class", "").startswith("CORE SPACER"):
                continue
            box = placed_box(place, macros[master]["size"])
            for column in range(int(box[0] // self.TILE), int(box[2] // self.TILE) + 1):
                for row in range(int(box[1] // self.TILE), int(box[3] // self.TILE) + 1):
                    self.tiles.setdefault((column, row), []).append((box, name))

    def find(self, point):
        """Instance, input pin and master of the gate at the point, with a block's prefix."""
        key = (int(point[0] // self.TILE), int(point[1] // self.TILE))
        hits = [(box, name) for box, name in self.tiles.get(key, [])
                if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
        if not hits:
            return None
        box, name = min(hits, key=lambda hit: (hit[0][2] - hit[0][0]) * (hit[0][3] - hit[0][1]))
        master, place = self.layout["components"][name]
        if master in self.blocks:
            inner = self.blocks[master].find((point[0] - place[0], point[1] - place[1]))
            if place[2] != "N":
                raise CheckError(f"block {name} placed {place[2]}, only N is handled")
            return None if inner is None else (name + "/" + inner[0],) + inner[1:]
        if self.macros[master].get("class", "").startswith("BLOCK"):
            return (name, None, master)
        return (name, self.cells.pin(master, local_point(point, place, self.macros[master]["size"])), master)

    def nets(self, terminals):
        """Net, connections and routed length per layer of each (instance, pin)."""
        wanted = set(terminals)
        found = {}
        record = []
        units = None
        in_nets = False
        with open(self.def_path) as def_file:
            for line in def_file:
                if units is None and line.startswith("UNITS"):
                    units = float(line.split()[3])
                if not in_nets:
                    in_nets = line.startswith("NETS ")
                    continue
                if line.startswith("END NETS"):
                    break
                record.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(record)
                record = []
                header = text.split("+", 1)[0]
                connections = re.findall(r"\( *(\S+) +(\S+) *\)", header)
                hits = wanted.intersection(connections)
                if not hits:
                    continue
                name = header.split()[1]
                lengths = route_lengths(text, units)
                for hit in hits:
                    found[hit] = (name, connections, lengths)
        return found


def route_lengths(text, units):
    lengths = {}
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = segment.split()
        layer = words[0]
        points = re.findall(r"\( *(\S+) +(\S+)(?: +\S+)? *\)", segment.split("RECT")[0])
        last = None
        for x, y in points:
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
    return lengths


def net_line(scope, prefix, terminal, text, point):
    found = scope.nets([terminal]).get(terminal)
    if found is None:
        raise CheckError(f"{prefix}{terminal[0]} {terminal[1]} is on no net of {scope.def_path}")
    name, connections, lengths = found
    diodes = []
    for other, _ in connections:
        master, place = scope.layout["components"].get(other, (None, None))
        if master == DIODE_CELL and place:
            box = placed_box(place, scope.macros[DIODE_CELL]["size"])
            distance = abs((box[0] + box[2]) / 2 - point[0]) + abs((box[1] + box[3]) / 2 - point[1])
            diodes.append(f"{other} {distance:.0f} um away")
    metal = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(lengths.items()) if length >= 0.5)
    line = (f"  net {prefix}{name}: {text}, {len(connections)} pins, diodes {', '.join(diodes) or 'none'}, "
            f"routed um {metal or 'none'}")
    return line, connections


def describe(locator, group):
    """Lines that name the cell input, its net, the diodes on the net and its routed metal."""
    x0, y0, x1, y1 = group["boxes"][0]
    point = ((x0 + x1) / 2, (y0 + y1) / 2)
    found = locator.find(point)
    if found is None:
        return [f"  no cell under ({point[0]:.2f}, {point[1]:.2f})"]
    instance, pin, master = found
    if pin is None:
        return [f"  a gate inside {instance} ({master}), behind one of its pins"]
    if "/" not in instance:
        return [net_line(locator, "", (instance, pin), f"gate {instance} {pin} ({master})", point)[0]]

    # a gate inside a block: its own net, then the top's net on the block's port
    block, instance = instance.split("/", 1)
    block_master, block_place = locator.layout["components"][block]
    local = (point[0] - block_place[0], point[1] - block_place[1])
    line, connections = net_line(locator.blocks[block_master], block + "/", (instance, pin),
                                 f"gate {block}/{instance} {pin} ({master})", local)
    lines = [line]
    for other, port in connections:
        if other == "PIN":
            lines.append(net_line(locator, "", (block, port), f"port {block} {port}", point)[0])
    return lines


def plant_case(path):
    """Kit inverters with 480 um of Metal2 on the input: bare, with a diode joined on Metal2, with a
    diode joined only through Metal3 (which the kit's deck passes), and a short one."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(os.path.join(os.environ.get("PDK_ROOT", ""), CELL_GDS))
    top = layout.create_cell("planted")
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    diode = layout.cell(DIODE_CELL).cell_index()
    metal2, metal3 = layout.layer(10, 0), layout.layer(30, 0)
    via1, via2 = layout.layer(19, 0), layout.layer(29, 0)
    for x, length, joined in ((0.0, 480.0, None), (10.0, 480.0, "Metal2"), (20.0, 480.0, "Metal3"), (30.0, 40.0, None)):
        top.insert(db.DCellInstArray(inverter, db.DTrans(x, 0.0)))
        top.shapes(via1).insert(db.DBox(x + 0.37, 1.59, x + 0.56, 1.78))
        top.shapes(metal2).insert(db.DBox(x + 0.365, 1.585, x + 0.565, 1.785 + length))
        if joined is None:
            continue
        top.insert(db.DCellInstArray(diode, db.DTrans(x + 1.44, 0.0)))
        top.shapes(via1).insert(db.DBox(x + 1.85, 2.28, x + 2.04, 2.47))
        if joined == "Metal2":
            top.shapes(metal2).insert(db.DBox(x + 0.365, 2.275, x + 2.045, 2.475))
            continue
        top.shapes(metal2).insert(db.DBox(x + 1.8, 2.23, x + 2.09, 2.52))
        top.shapes(via2).insert(db.DBox(x + 1.85, 2.28, x + 2.04, 2.47))
        top.shapes(via2).insert(db.DBox(x + 0.37, 2.28, x + 0.56, 2.47))
        top.shapes(metal3).insert(db.DBox(x + 0.32, 2.23, x + 2.09, 2.52))
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description="stricter antenna analysis of a merged GDS")
    parser.add_argument("--gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="judge this report instead of running the deck")
    parser.add_argument("--limit", type=float, help="cumulative metal ratio, the kit's rule by default")
    parser.add_argument("--via-limit", type=float, help="cumulative via ratio, the kit's rule by default")
    parser.add_argument("--timeout", type=float, default=120.0, help="minutes")
    parser.add_argument("--worst", type=int, default=20, help="gate inputs listed")
    parser.add_argument("--def", dest="def_path", help="the top's DEF, to name the nets")
    parser.add_argument("--block-def", action="append", default=[], metavar="MASTER=DEF")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--list-from", type=float, default=0.5, metavar="FRACTION",
                        help="the deck lists ratios from this fraction of each limit up")
    parser.add_argument("--plant", action="store_true", help="check a planted case of four inverters")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    try:
        rules = dict(zip(("metal", "via"), kit_rules()))
        limits = {"metal": args.limit or rules["metal"], "via": args.via_limit or rules["via"]}
        report = args.report
        if args.plant:
            args.gds = os.path.join(args.out, "planted.gds")
            plant_case(args.gds)
        if report is None:
            if not args.gds or not os.path.isfile(args.gds):
                raise CheckError(f"no GDS {args.gds}")
            deck = build_deck(args.out, args.list_from * limits["metal"], args.list_from * limits["via"])
            report = os.path.join(args.out, "antenna_strict.lyrdb")
            run_deck(deck, os.path.abspath(args.gds), args.top, report,
                     os.path.join(args.out, "antenna_strict.log"), args.timeout)
        categories, items = read_report(report, args.top)
        for family, category in (("metal", "Ant.b_Metal1"), ("via", "Ant.d_Via1")):
            floor = rule_limit(categories.get(category, ""))
            if floor is None:
                raise CheckError(f"{report} has no rule {category} with a limit")
            if min(limits[family], rules[family]) < floor:
                raise CheckError(f"{family} ratios under {floor:g} are not in the report, "
                                 f"so a limit of {min(limits[family], rules[family]):g} cannot be judged")
        counts, gates = classify(items, limits)
        groups = group_by_input(gates)
        locator = None
        if args.def_path:
            macros, _ = read_lef(args.lef)
            block_defs = dict(entry.split("=", 1) for entry in args.block_def)
            cells = CellInputs(os.path.join(os.environ.get("PDK_ROOT", ""), CELL_GDS), read_input_pins(args.lef))
            locator = Locator(args.def_path, block_defs, macros, cells)
    except (CheckError, LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL antenna_strict: {error}")
        return 2

    print(f"report {report}: {len(items)} items")
    for category in sorted(counts):
        listed, over = counts[category]
        print(f"rule {category:16} {listed:6} listed {over:6} over the limit")
    # MISS is over the given limit, over is over the kit's rule but within the
    # given limit and must be listed, near is listed under both
    misses = 0
    for index, group in enumerate(groups):
        limit = limits[group["family"]]
        verdict = "MISS" if group["ratio"] > limit else "over" if group["ratio"] > rules[group["family"]] else "near"
        misses += verdict == "MISS"
        if index >= args.worst and verdict == "near":
            continue
        x0, y0, x1, y1 = group["box"]
        layers = " ".join(f"{name.split('_')[0]} {group['values'][name]:.1f}" for name in LAYER_RATIOS
                          if group["values"].get(name, 0.0) > 0.05)
        cell = "" if group["cell"] == args.top else f" in every {group['cell']}, as"
        print(f"{verdict} {group['family']} ratio {group['ratio']:.1f} (limit {limit:g}) "
              f"gates {len(group['boxes'])}{cell} at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}) "
              f"from {group['steps'][0]} layers {layers}")
        if locator:
            try:
                print("\n".join(describe(locator, group)))
            except (CheckError, OSError, ValueError, KeyError) as error:
                print(f"FAIL antenna_strict: {error}")
                return 2
    metal = [group["ratio"] for group in groups if group["family"] == "metal"]
    worst = f"worst metal ratio {max(metal):.1f}" if metal else "no metal ratio listed"
    over = sum(group["ratio"] > rules[group["family"]] for group in groups)
    if misses:
        print(f"FAIL antenna_strict: {misses} gate inputs over the limit, {worst}")
        return 1
    print(f"PASS antenna_strict: {len(groups)} gate inputs listed, none over the limit, "
          f"{over} over the kit's rule, {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
