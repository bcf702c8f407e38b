import re


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Sizes and classes of the macros and sites of LEF files, in um."""
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            kind = name = None
            entry = {}
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                    kind, name, entry = words[0], words[1], {}
                elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if "size" not in entry:
                        raise LayoutError(f"{path}: {kind} {name} has no SIZE")
                    (macros if kind == "MACRO" else sites)[name] = entry
                    kind = name = None
                elif kind == "MACRO" and words[0] == "CLASS" and "class" not in entry:
                    entry["class"] = " ".join(words[1:]).rstrip(" ;")
                elif kind and words[0] == "SIZE":
                    entry["size"] = (float(words[1]), float(words[3]))
    if not macros:
        raise LayoutError("no macro in the LEF files")
    return macros, sites


def read_def(path):
    """Die, rows and components of a DEF, in um."""
    layout = {"components": {}, "rows": []}
    units = None
    section = None
    record = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise LayoutError(f"{path}: row not understood: {line.strip()}")
                    x, y = float(words[3]) / units, float(words[4]) / units
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = float(words[11]) / units, float(words[12]) / units
                    layout["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
                elif words[0] == "COMPONENTS":
                    section = "components"
                    expected = int(words[1])
                continue
            if words[0] == "END" and words[1] == "COMPONENTS":
                if record:
                    raise LayoutError(f"{path}: component not closed before END")
                section = None
                if len(layout["components"]) != expected:
                    raise LayoutError(f"{path}: {expected} components announced, {len(layout['components'])} read")
                continue
            record.extend(words)
            if record[-1] != ";":
                continue
            if record[0] != "-":
                raise LayoutError(f"{path}: component not understood: {' '.join(record)}")
            name, master = record[1], record[2]
            place = None
            for index, word in enumerate(record):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(record[index + 2]) / units, float(record[index + 3]) / units, record[index + 5])
            layout["components"][name] = (master, place)
            record = []
    if units is None or "die" not in layout:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if section is not None:
        raise LayoutError(f"{path}: COMPONENTS not closed")
    return layout


def core_box(layout, sites):
    """Bounding box of the rows, which is the core."""
    if not layout["rows"]:
        raise LayoutError("no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise LayoutError(f"site {site} not in the LEF files")
        width, height = sites[site]["size"]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def placed_box(place, size):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def is_filler(macro):
    return macro.get("class", "").startswith("CORE SPACER")


def is_block(macro):
    return macro.get("class", "").startswith("BLOCK")
