# Tile abstract check
import os
import re
import sys

import pya

lef_path = os.environ["ABSTRACT_LEF"]
def_path = os.environ["ABSTRACT_DEF"]
gds_path = os.environ["ABSTRACT_GDS"]
top_def_path = os.environ["ABSTRACT_TOP_DEF"]
tile_name = os.environ.get("ABSTRACT_TILE", "cgra_row")
copies = int(os.environ.get("ABSTRACT_COPIES", "8"))
failures = []

# Drawing, pin and label layers of the GDS by metal
METAL_GDS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIA_GDS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

# Orientations that each LEF symmetry allows beside N
ALLOWED = {"X": {"FS"}, "Y": {"FN"}, "R90": {"E", "W", "FE", "FW"}}


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


def metal_order(layer):
    return int(layer[1:])


def read_lef(path):
    """Macro size, symmetry, pins with direction and shapes in nm, and obstructions in nm."""
    macro = {"size": None, "symmetry": set(), "class": "", "pins": {}, "obstructions": {}}
    pin, layer, in_obs, in_macro = None, None, False, False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == tile_name
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "CLASS" and pin is None and not in_obs:
                macro["class"] = words[1]
            elif words[0] == "SYMMETRY":
                macro["symmetry"] = set(words[1:])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[-4:])
                if in_obs:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin:
                    pin["shapes"].add((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin["name"]:
                    pin = None
                elif words[1] == tile_name:
                    in_macro = False
            elif words[0] == "END" and in_obs:
                in_obs = False
    return macro


def turn(box, origin, orient):
    """A pin shape of the DEF, relative to its placement, in the die's coordinates."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    rotate = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
              "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    points = [rotate(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, want_components=None):
    """Units, die, pins with shapes, the metal layers of every wire, and the placed copies of one master."""
    result = {"scale": None, "die": None, "pins": {}, "layers": set(), "components": []}
    section, statement = None, ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    result["scale"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    result["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif re.match(r"(PINS|NETS|SPECIALNETS|COMPONENTS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                result["layers"].update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", stripped))
                continue
            if section == "COMPONENTS" and want_components is None:
                continue
            statement += " " + stripped
            if not statement.rstrip().endswith(";"):
                continue
            if section == "PINS":
                parse_pin(statement, result["pins"])
            elif section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                if found and found.group(2) == want_components:
                    result["components"].append((found.group(1).replace("\\", ""), int(found.group(3)), int(found.group(4)), found.group(5)))
            statement = ""
    return result


def parse_pin(statement, pins):
    head = re.match(r"\s*-\s+(\S+)", statement)
    if not head:
        return
    name = head.group(1).replace("\\", "")
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    pin = {"name": name, "direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL", "shapes": set()}
    ports = re.split(r"\+\s*PORT\b", statement)
    if len(ports) == 1:
        ports = ["", statement]
    for port in ports[1:]:
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not place:
            continue
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, *numbers in re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            pin["shapes"].add((layer, turn(tuple(int(value) for value in numbers), origin, place.group(3))))
    pins[name] = pin


# Read the abstract, the tile's final DEF and GDS, and the top's DEF
print(f"abstract check: {lef_path} against {def_path}, {gds_path} and {top_def_path}", flush=True)
lef = read_lef(lef_path)
tile = read_def(def_path)
top = read_def(top_def_path, want_components=tile_name)
layout = pya.Layout()
layout.read(gds_path)
gds_tops = layout.top_cells()
gds_top = gds_tops[0] if len(gds_tops) == 1 else None
nm = layout.dbu * 1000.0
verdict("lef_units", tile["scale"] == 1000, f"DEF units {tile['scale']} per um, abstract read in nm")

# Check the outline
die = tile["die"]
verdict("macro", lef["class"] == "BLOCK" and lef["size"] == (die[2] - die[0], die[3] - die[1]) and die[:2] == (0, 0),
        f"{tile_name} CLASS {lef['class'] or 'none'}, SIZE {lef['size']} nm against the DEF's die {die}")
verdict("gds_cell", gds_top is not None and gds_top.name == tile_name,
        f"GDS top cells {', '.join(cell.name for cell in gds_tops)}")
if gds_top is None:
    print(f"abstract check: {len(failures)} failed ({', '.join(failures)})", flush=True)
    sys.exit(1)
outline = layout.find_layer(235, 0)
outline_box = gds_top.dbbox_per_layer(outline) if outline is not None else pya.DBox()
verdict("gds_outline", outline is not None and round(outline_box.width() * 1000) == die[2] - die[0]
        and round(outline_box.height() * 1000) == die[3] - die[1] and round(outline_box.left * 1000) == 0,
        f"GDS die outline {outline_box} um")

# Check pin names, directions and shapes against the DEF
lef_names, def_names = set(lef["pins"]), set(tile["pins"])
verdict("pin_names", lef_names == def_names and len(lef_names) > 0,
        f"{len(lef_names)} pins in the abstract, {len(def_names)} in the DEF"
        + (f"; only in the abstract {sorted(lef_names - def_names)[:5]}" if lef_names - def_names else "")
        + (f"; only in the DEF {sorted(def_names - lef_names)[:5]}" if def_names - lef_names else ""))
common = sorted(lef_names & def_names)
wrong_way = [name for name in common if (lef["pins"][name]["direction"], lef["pins"][name]["use"])
             != (tile["pins"][name]["direction"], tile["pins"][name]["use"])]
verdict("pin_directions", not wrong_way, f"{len(common) - len(wrong_way)} of {len(common)} pins agree in direction and use"
        + (f"; differ {wrong_way[:5]}" if wrong_way else ""))
wrong_shape = [name for name in common if lef["pins"][name]["shapes"] != tile["pins"][name]["shapes"]]
shape_count = sum(len(lef["pins"][name]["shapes"]) for name in common)
verdict("pin_shapes", not wrong_shape and shape_count > 0,
        f"{shape_count} pin shapes on {', '.join(sorted({layer for name in common for layer, _ in lef['pins'][name]['shapes']}))}"
        + (f"; layer or rectangle differs on {wrong_shape[:5]}" if wrong_shape else ""))


# Check each pin shape against the GDS: a pin box, its label and metal under it
def gds_boxes(layer_number, datatype):
    index = layout.find_layer(layer_number, datatype)
    found = {}
    if index is None:
        return found
    for shape in gds_top.shapes(index).each():
        if shape.is_box():
            box = shape.dbox
            key = (round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000))
            found[key] = shape
    return found


def gds_labels(layer_number):
    index = layout.find_layer(layer_number, LABEL_DATATYPE)
    found = {}
    if index is None:
        return found
    for shape in gds_top.shapes(index).each():
        if shape.is_text():
            found.setdefault(shape.text_string.replace("\\", ""), []).append(shape.text_dpos)
    return found


pin_boxes, labels, no_box, no_label, no_metal = {}, {}, [], [], []
for name in common:
    shapes = lef["pins"][name]["shapes"]
    labelled = False
    for layer, box in shapes:
        number = METAL_GDS.get(layer)
        if number not in pin_boxes:
            pin_boxes[number] = gds_boxes(number, PIN_DATATYPE) if number else {}
            labels[number] = gds_labels(number) if number else {}
        if box not in pin_boxes[number]:
            no_box.append(name)
        drawn = layout.find_layer(number, 0) if number else None
        area = pya.Region(pya.Box(round(box[0] / nm), round(box[1] / nm), round(box[2] / nm), round(box[3] / nm)))
        if drawn is None or not (area - pya.Region(gds_top.begin_shapes_rec_touching(drawn, area.bbox()))).is_empty():
            no_metal.append(name)
        for point in labels[number].get(name, []):
            if box[0] <= round(point.x * 1000) <= box[2] and box[1] <= round(point.y * 1000) <= box[3]:
                labelled = True
    if not labelled:
        no_label.append(name)
verdict("gds_pin_shapes", not no_box, f"{shape_count - len(no_box)} of {shape_count} pin shapes drawn on the GDS pin layers"
        + (f"; missing for {sorted(set(no_box))[:5]}" if no_box else ""))
verdict("gds_pin_labels", not no_label, f"{len(common) - len(no_label)} of {len(common)} pins labelled inside a shape"
        + (f"; unlabelled {no_label[:5]}" if no_label else ""))
verdict("gds_pin_metal", not no_metal, f"{len(common) - len(set(no_metal))} of {len(common)} pins wholly on drawn metal"
        + (f"; bare {sorted(set(no_metal))[:5]}" if no_metal else ""))

# Check the layers: the abstract blocks every metal that the GDS or the DEF uses and no other
gds_metals, gds_vias = set(), set()
for layer, number in METAL_GDS.items():
    index = layout.find_layer(number, 0)
    if index is not None and not gds_top.dbbox_per_layer(index).empty():
        gds_metals.add(layer)
for layer, number in VIA_GDS.items():
    index = layout.find_layer(number, 0)
    if index is not None and not gds_top.dbbox_per_layer(index).empty():
        gds_vias.add(layer)
blocked = {layer for layer in lef["obstructions"] if layer in METAL_GDS}
def_metals = {layer for layer in tile["layers"] if layer in METAL_GDS}
top_via = max((int(layer[1:]) for layer in gds_vias), default=0)
verdict("layers", blocked == gds_metals and def_metals <= gds_metals and top_via < max(map(metal_order, blocked), default=0),
        f"obstructed {', '.join(sorted(blocked, key=metal_order))}; drawn in the GDS {', '.join(sorted(gds_metals, key=metal_order))}"
        f" with vias up to V{top_via}; wired in the DEF {', '.join(sorted(def_metals, key=metal_order))}")

# Check that each metal's drawn extent lies inside its obstruction
outside = []
for layer in sorted(gds_metals, key=metal_order):
    extent = gds_top.dbbox_per_layer(layout.find_layer(METAL_GDS[layer], 0))
    cover = pya.Region([pya.Box(round(box[0] / nm), round(box[1] / nm), round(box[2] / nm), round(box[3] / nm))
                        for box in lef["obstructions"].get(layer, [])])
    if not (pya.Region(extent.to_itype(layout.dbu)) - cover).is_empty():
        outside.append(f"{layer} {extent}")
verdict("obstructions", not outside and blocked,
        f"{len(gds_metals) - len(outside)} of {len(gds_metals)} metals drawn inside their obstruction"
        + (f"; outside: {'; '.join(outside[:3])}" if outside else ""))

# Check the copies in the top's DEF: MY (FN) in the west column, MX (FS) in the east, and the abstract allowing both
allowed = {"N"}
for axis in lef["symmetry"]:
    allowed |= ALLOWED.get(axis, set())
if "X" in lef["symmetry"] and "Y" in lef["symmetry"]:
    allowed.add("S")
placed = top["components"]
top_die = top["die"]
middle = (top_die[0] + top_die[2]) / 2 if top_die else 0
misplaced = [f"{name} {orient} at x {x}" for name, x, y, orient in placed
             if orient not in ("FN", "FS") or (orient == "FN") != (x + (die[2] - die[0]) / 2 < middle)]
verdict("symmetry", {"FN", "FS"} <= allowed, f"SYMMETRY {' '.join(sorted(lef['symmetry'])) or 'none'} allows {', '.join(sorted(allowed))}")
verdict("orientations", len(placed) == copies and not misplaced and {orient for *_, orient in placed} <= allowed,
        f"{len(placed)} copies of {tile_name}, {sum(1 for *_, o in placed if o == 'FN')} MY in the west column and "
        f"{sum(1 for *_, o in placed if o == 'FS')} MX in the east" + (f"; misplaced {misplaced[:4]}" if misplaced else ""))

print(f"abstract check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""), flush=True)
sys.exit(1 if failures else 0)
