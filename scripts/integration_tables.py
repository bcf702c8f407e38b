#!/usr/bin/env python3
import argparse
import difflib
import re
import sys

EDGES = ("west", "south", "east", "north")
CHANNEL_BUSES = ("smp_i", "smp_q", "out_i", "out_q")
CHANNEL_BITS = 12
CHANNELS_PER_PARTITION = 4
PARTITION_INSTANCE = "u_quad{}"

# statements that carry nothing for these tables
IGNORED = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "DATABASE", "FOREIGN",
    "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "PROPERTY",
}


class LefError(Exception):
    pass


def read_macro(path, wanted):
    """Size, pins and obstructions of one macro of a LEF file, in um."""
    macros = {}
    macro = pin = None
    layer = None
    in_port = in_obs = in_units = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword == "MACRO" and macro is None:
                macro = {"name": words[1], "size": None, "class": None, "pins": {}, "obs": {}}
            elif keyword == "UNITS":
                in_units = True
            elif keyword == "END":
                name = words[1] if len(words) > 1 else None
                if in_units and name == "UNITS":
                    in_units = False
                elif in_port:
                    in_port = False
                elif in_obs:
                    in_obs = False
                elif pin is not None and name == pin["name"]:
                    pin = None
                elif macro is not None and name == macro["name"]:
                    macros[macro["name"]] = macro
                    macro = None
                elif name != "LIBRARY":
                    raise LefError(f"{where}: END {name} closes nothing that was open")
            elif in_units or keyword in IGNORED:
                continue
            elif macro is None:
                raise LefError(f"{where}: {keyword} outside a macro")
            elif keyword == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][pin["name"]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "PORT" and pin is not None:
                in_port = True
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER" and (in_port or in_obs):
                layer = words[1]
            elif keyword == "RECT" and (in_port or in_obs):
                box = tuple(float(value) for value in words[1:5])
                if in_port:
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            else:
                raise LefError(f"{where}: cannot read '{line.strip()}'")
    if macro is not None or pin is not None:
        raise LefError(f"{path}: the file ends inside a macro")
    if wanted is None:
        if len(macros) != 1:
            raise LefError(f"{path}: {len(macros)} macros, name one with --macro")
        wanted = next(iter(macros))
    if wanted not in macros:
        raise LefError(f"{path}: no macro {wanted}")
    macro = macros[wanted]
    if macro["size"] is None:
        raise LefError(f"{path}: macro {wanted} has no SIZE")
    for pin in macro["pins"].values():
        if not pin["shapes"]:
            raise LefError(f"{path}: pin {pin['name']} has no shape")
        if pin["direction"] is None:
            raise LefError(f"{path}: pin {pin['name']} has no direction")
    return macro


def number(value):
    return f"{value:,.2f}"


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = [edge for edge, on in zip(EDGES, (x0 <= 0, y0 <= 0, x1 >= width, y1 >= height)) if on]
    if len(touching) != 1:
        return None
    return touching[0]


def along(edge, box):
    x0, y0, x1, y1 = box
    if edge in ("west", "east"):
        return (y0 + y1) / 2
    return (x0 + x1) / 2


def signal_pins(macro):
    width, height = macro["size"]
    pins = {}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        if edge is None:
            raise LefError(f"pin {pin['name']} at {box} does not lie on exactly one edge of the outline")
        pins[pin["name"]] = {"direction": pin["direction"].lower(), "layer": layer, "edge": edge,
                             "position": along(edge, box), "box": box}
    return pins


def buses(pins):
    grouped = {}
    for name, pin in pins.items():
        base, bit = bus_of(name)
        grouped.setdefault(base, []).append((bit, pin))
    rows = []
    for base, bits in grouped.items():
        indices = sorted(bit for bit, _ in bits if bit is not None)
        if indices and (len(indices) != len(bits) or indices != list(range(len(indices)))):
            raise LefError(f"bus {base} has the bits {indices[:4]}... with gaps or a scalar of the same name")
        for key in ("direction", "layer", "edge"):
            values = {pin[key] for _, pin in bits}
            if len(values) != 1:
                raise LefError(f"bus {base} is split over {key}s {sorted(values)}")
        positions = [pin["position"] for _, pin in bits]
        first = bits[0][1]
        label = f"``{base}[{len(bits) - 1}:0]``" if indices else f"``{base}``"
        rows.append({"label": label, "edge": first["edge"], "direction": first["direction"], "width": len(bits),
                     "layer": first["layer"], "low": min(positions), "high": max(positions)})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"]))
    return rows


def least_pitch(pins, edge):
    positions = sorted(pin["position"] for pin in pins.values() if pin["edge"] == edge)
    steps = [upper - lower for lower, upper in zip(positions, positions[1:])]
    return min(steps) if steps else None


def channel_rows(pins):
    rows = []
    channel_count = None
    for base in CHANNEL_BUSES:
        bits = [bus_of(name)[1] for name in pins if bus_of(name)[0] == base]
        if not bits:
            raise LefError(f"bus {base} is missing")
        if len(bits) % CHANNEL_BITS:
            raise LefError(f"bus {base} has {len(bits)} bits, not whole channels of {CHANNEL_BITS}")
        count = len(bits) // CHANNEL_BITS
        if channel_count not in (None, count):
            raise LefError(f"bus {base} has {count} channels, the others {channel_count}")
        channel_count = count
    for channel in range(channel_count):
        low_bit = channel * CHANNEL_BITS
        high_bit = low_bit + CHANNEL_BITS - 1
        cells = []
        for base in CHANNEL_BUSES:
            positions = [pins[f"{base}[{bit}]"]["position"] for bit in range(low_bit, high_bit + 1)]
            cells.append(f"{number(min(positions))} to {number(max(positions))}")
        rows.append([str(channel), f"{high_bit}:{low_bit}",
                     f"``{PARTITION_INSTANCE.format(channel // CHANNELS_PER_PARTITION)}``", *cells])
    return rows


def supply_rows(macro):
    width, height = macro["size"]
    rows = []
    for pin in macro["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        for layer in sorted(layers):
            straps = []
            edges = dict.fromkeys(EDGES, 0)
            edge_sizes = set()
            for shape_layer, box in pin["shapes"]:
                if shape_layer != layer:
                    continue
                x0, y0, x1, y1 = box
                if x0 <= 0 and x1 >= width:
                    straps.append(("east to west", y1 - y0, (y0 + y1) / 2))
                elif y0 <= 0 and y1 >= height:
                    straps.append(("north to south", x1 - x0, (x0 + x1) / 2))
                else:
                    edge = edge_of(box, width, height)
                    if edge is None:
                        raise LefError(f"{pin['name']} has a shape at {box} that neither spans the outline "
                                       f"nor lies on one edge")
                    edges[edge] += 1
                    edge_sizes.add((round(x1 - x0, 3), round(y1 - y0, 3)))
            if not straps:
                raise LefError(f"{pin['name']} has no strap across the outline on {layer}")
            runs = {run for run, _, _ in straps}
            widths = {round(strap_width, 3) for _, strap_width, _ in straps}
            if len(runs) != 1 or len(widths) != 1:
                raise LefError(f"{pin['name']} straps on {layer} differ in direction or width")
            centres = sorted(centre for _, _, centre in straps)
            pitches = sorted({round(upper - lower, 3) for lower, upper in zip(centres, centres[1:])})
            pitch = number(pitches[0]) if len(pitches) == 1 else " or ".join(number(value) for value in pitches)
            shapes = ", ".join(f"{count} {edge}" for edge, count in edges.items() if count) or "none"
            if edge_sizes:
                shapes += ", " + " and ".join(f"{number(w)} x {number(h)}" for w, h in sorted(edge_sizes))
            rows.append([f"``{pin['name']}``", layer, f"{len(straps)}, {runs.pop()}", number(widths.pop()),
                         pitch, f"{number(centres[0])} to {number(centres[-1])}", shapes])
    if not rows:
        raise LefError("no supply pin")
    return rows


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def write_tables(macro):
    width, height = macro["size"]
    pins = signal_pins(macro)
    obstructed = [layer for layer, boxes in macro["obs"].items()
                  if any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes)]
    shape_sizes = sorted({(pin["layer"], round(pin["box"][2] - pin["box"][0], 3), round(pin["box"][3] - pin["box"][1], 3))
                          for pin in pins.values()})

    lines = [f".. Generated by scripts/integration_tables.py from the abstract (LEF) of {macro['name']}.",
             ".. make doc-pins writes it again from the LEF that make handoff builds.", ""]
    outline = [
        ["outline", f"{number(width)} x {number(height)} um"],
        ["signal pins", str(len(pins))],
        ["signal pin shapes", ", ".join(f"{layer} {number(w)} x {number(h)} um" for layer, w, h in shape_sizes)],
        ["layers obstructed over the whole outline", ", ".join(obstructed) if obstructed else "none"],
    ]
    for edge in EDGES:
        pitch = least_pitch(pins, edge)
        if pitch is not None:
            outline.append([f"least pin spacing on the {edge} edge, centre to centre", f"{number(pitch)} um"])
    lines += table(f"Abstract of ``{macro['name']}``", ["item", "value"], outline)

    rows = [[row["edge"], row["label"], row["direction"], str(row["width"]), row["layer"],
             number(row["low"]) if row["width"] == 1 else f"{number(row['low'])} to {number(row['high'])}"]
            for row in buses(pins)]
    lines += table("Signal pins (position of the pin centres along the edge, from the south-west corner, um)",
                   ["edge", "pins", "direction", "width", "layer", "position"], rows)

    lines += table("Sample pins by channel (y of the pin centres, um)",
                   ["channel", "bits", "partition", *[f"``{base}``" for base in CHANNEL_BUSES]],
                   channel_rows(pins))

    lines += table("Supply pins (um)",
                   ["net", "layer", "straps", "width", "pitch", "centres", "pin shapes at the edges"],
                   supply_rows(macro))
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--macro", help="macro to describe, when the LEF holds several")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef, args.macro)
        text = write_tables(macro)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL integration tables: {error}")
        return 1

    if args.check:
        try:
            with open(args.out) as current:
                written = current.read()
        except OSError as error:
            print(f"FAIL integration tables: {error}")
            return 1
        if written != text:
            difference = difflib.unified_diff(written.splitlines(), text.splitlines(), args.out, args.lef, lineterm="")
            print("\n".join(list(difference)[:40]))
            print(f"FAIL integration tables: {args.out} does not match {args.lef}; run make doc-pins")
            return 1
        print(f"PASS integration tables: {args.out} matches {args.lef}")
        return 0

    with open(args.out, "w") as out:
        out.write(text)
    print(f"wrote {args.out}: {len(macro['pins'])} pins of {macro['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
