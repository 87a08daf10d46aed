# Layout pictures
import os
import re
import sys
from collections import Counter, defaultdict

import pya

kind = os.environ["IMAGE_KIND"]
png = os.environ["IMAGE_PNG"]
comment = os.environ["IMAGE_COMMENT"]

BACKGROUND = 0x0E1117
TEXT = 0xE6E6E6
FAINT_TEXT = 0x9AA0A6

TILE_UNITS = [
    ("u_pe0", ["u_pe0."], 0x4E9AF1),
    ("u_pe1", ["u_pe1."], 0x34D399),
    ("u_context", ["u_context."], 0xB48CF2),
    ("u_load", ["u_load."], 0xFF8C42),
    ("g_bank[0]", ["g_bank[0]."], 0xFFE14D),
    ("g_bank[1]", ["g_bank[1]."], 0xFF5C8A),
]
TILE_REST = ("rest of cgra_row", 0x6C757D)

SPINE_UNITS = [
    ("u_sequencer", ["u_sequencer."], 0x3DDC84),
    ("u_dfe_in, u_dfe_out", ["u_dfe_in.", "u_dfe_out."], 0xFFD60A),
    ("u_l1_port", ["u_l1_port."], 0x00D0FF),
    ("g_permute[0..6]", ["g_permute["], 0xFF4FD8),
    ("u_axil_slave, u_csr, u_bridge", ["u_axil_slave.", "u_csr.", "u_bridge."], 0xFF5A36),
    ("u_load_fanout", ["u_load_fanout."], 0xA0E426),
    ("u_readback_tree", ["u_readback_tree."], 0x9B5DE5),
]
SPINE_REST = ("rest of the spine", 0x8D99AE)

PIN_GROUPS = [
    ("link_in", r"link_in_", 0x00E5FF),
    ("link_out", r"link_out_", 0xFF5DA2),
    ("ld_*, rb_req_*", r"ld_|rb_req_", 0xFFD166),
    ("rb_data, rb_valid", r"rb_", 0x06D6A0),
    ("scan", r"scan_", 0xC77DFF),
    ("clk", r"clk$", 0xFFFFFF),
    ("rst_n", r"rst_n$", 0xFF4D6D),
]

TILE_CELLS = 0x33415A
SPARE = 0xFFFFFF
SPARE_NAME = re.compile(r"(spare_g\d+)_")
MESH = 0x7A6A3E
MACRO_COLOURS = {"fakeram_256x64": 0xFFB000, "fakeram7_128x64": 0xD66BFF}
PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")


def log(message):
    print(f"layout image: {message}", flush=True)


# Read macro and cell sizes from the LEFs
def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
    return sizes, blocks


# Read the die, components, pins and nets of a DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, with_nets):
    with open(path) as source:
        text = source.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    place = re.compile(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)")

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split(None, 3)
        found = place.search(statement)
        if len(words) < 3 or not found:
            continue
        x, y, orient = found.groups()
        components.append((words[1].replace("\\", ""), words[2], float(x) / scale, float(y) / scale, orient))

    pins = []
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        found = place.search(statement)
        if len(words) > 1 and found:
            pins.append((words[1], float(found.group(1)) / scale, float(found.group(2)) / scale))

    # Keep the power stripes as centre lines, layer by layer
    stripes = defaultdict(list)
    stripe = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    for layer, width, x1, y1, x2, y2 in stripe.findall(section(text, "SPECIALNETS")):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        ends = [pya.DPoint(float(x1) / scale, float(y1) / scale), pya.DPoint(float(x2) / scale, float(y2) / scale)]
        stripes[layer].append(pya.DPath(ends, 0))

    nets = []
    if with_nets:
        connection = re.compile(r"\( (\S+) (\S+) \)")
        for statement in section(text, "NETS").split(";"):
            head = statement.split(" + ", 1)
            if len(head) > 1 and head[1].startswith("USE CLOCK"):
                continue
            nets.append([(inst.replace("\\", ""), pin) for inst, pin in connection.findall(head[0]) if inst != "PIN"])
    log(f"read {path}: {len(components)} components, {len(pins)} pins, {len(nets)} nets")
    return die, components, pins, nets, stripes


# Find the box that a placed component covers
def footprint(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# Give every cell the unit of its name, or else the unit of most of its neighbours
def assign_units(components, nets, units, blocks):
    cells = [c for c in components if c[1] not in blocks and not c[1].startswith(PHYSICAL_MASTERS)]
    unit_of = {}
    for name, *_ in cells:
        for label, prefixes, _ in units:
            if name.startswith(tuple(prefixes)):
                unit_of[name] = label
                break

    # Scan, enable and clock pins join cells by location, not by function, so they are no link.
    neighbours = defaultdict(list)
    for net in nets:
        members = [inst for inst, pin in net if pin not in ("SI", "SE", "CLK")]
        if 2 <= len(members) <= 32:
            for inst in members:
                neighbours[inst].extend(members)
    rank = {label: i for i, (label, _, _) in enumerate(units)}

    named = len(unit_of)
    while True:
        found = {}
        for name, *_ in cells:
            if name in unit_of:
                continue
            votes = Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            if votes:
                found[name] = max(votes, key=lambda label: (votes[label], -rank[label]))
        if not found:
            break
        unit_of.update(found)
    log(f"{named} cells named by unit, {len(unit_of) - named} placed by their nets, {len(cells) - len(unit_of)} left over")
    return cells, unit_of


# Take the spare groups out of the logic, group by group
def spare_groups(cells):
    logic = []
    groups = defaultdict(list)
    for component in cells:
        found = SPARE_NAME.match(component[0])
        if found:
            groups[found.group(1)].append(component)
        else:
            logic.append(component)
    ties = sum(1 for members in groups.values() for c in members if c[0].endswith("_tie"))
    log(f"{len(groups)} spare groups of {sum(len(m) for m in groups.values()) - ties} cells and {ties} ties")
    return logic, dict(sorted(groups.items()))


def spare_entry(groups):
    ties = sum(1 for members in groups.values() for c in members if c[0].endswith("_tie"))
    spares = sum(len(members) for members in groups.values()) - ties
    return ("spare cells", SPARE, f"{plural(len(groups), 'group')}, {spares:,} cells and {ties} ties", False)


# Show chosen layers only, each with its own colour and pattern
def add_layer(view, source, name, fill, frame=None, pattern=0, width=1):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.name = name
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Convert numbers and colours for the legend
def plural(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def dim(colour, factor):
    return sum(int(((colour >> shift) & 0xFF) * factor) << shift for shift in (16, 8, 0))


def qcolour(colour):
    return pya.QColor((colour >> 16) & 0xFF, (colour >> 8) & 0xFF, colour & 0xFF)


def pen(colour, width):
    line = pya.QPen(qcolour(colour))
    line.setWidthF(width)
    return line


# Compose the layout, its labels and a legend on one canvas
class Picture:
    def __init__(self, view, area, scale, margins, panel):
        self.view = view
        self.area = area
        self.scale = scale
        self.left, self.top, self.right, self.bottom = margins
        self.width = int(area.width() * scale)
        self.height = int(area.height() * scale)
        self.panel = panel
        self.canvas = pya.QImage(self.left + self.width + self.right + panel,
                                 self.top + self.height + self.bottom, pya.QImage.Format_RGB32)
        self.canvas.fill(qcolour(BACKGROUND))
        self.painter = pya.QPainter(self.canvas)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def render(self):
        image = self.view.get_image_with_options(self.width, self.height, 1, 2, 0, self.area, False)
        self.painter.drawImage(pya.QPoint(self.left, self.top), image)

    def point(self, x, y):
        return (self.left + (x - self.area.left) * self.scale, self.top + (self.area.top - y) * self.scale)

    def font(self, size, bold=False):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        font.setBold(bold)
        self.painter.setFont(font)

    def text(self, x, y, words, colour=TEXT, size=14, bold=False, align="left"):
        self.font(size, bold)
        metrics = pya.QFontMetrics(self.painter.font)
        width = metrics.horizontalAdvance(words)
        offset = {"left": 0, "center": width / 2, "right": width}[align]
        self.painter.setPen(qcolour(colour))
        self.painter.drawText(pya.QPointF(x - offset, y + size * 0.35), words)

    def swatch(self, x, y, colour, hollow=False):
        self.painter.setPen(pen(colour, 2))
        self.painter.setBrush(pya.QBrush(qcolour(colour), pya.Qt.NoBrush if hollow else pya.Qt.SolidPattern))
        self.painter.drawRect(pya.QRectF(x, y - 7, 14, 14))

    def legend(self, title, entries, y):
        x = self.left + self.width + self.right
        self.text(x, y, title, size=15, bold=True)
        y += 24
        for words, colour, note, hollow in entries:
            self.swatch(x, y, colour, hollow)
            self.text(x + 22, y, words, size=14)
            if note:
                self.text(x + 22, y + 16, note, colour=FAINT_TEXT, size=12)
                y += 16
            y += 22
        return y + 14

    def notes(self, y, lines):
        for line in lines:
            self.text(self.left + self.width + self.right, y, line, colour=FAINT_TEXT, size=12)
            y += 16
        return y + 8

    # Draw the spare cells over everything, with a ring round each group
    # A ring keeps a group visible at the top's scale, where one spare is a pixel or two wide.
    def spares(self, groups, sizes, numbered):
        brush = pya.QBrush(qcolour(SPARE))
        for group, members in groups.items():
            boxes = [footprint(component, sizes) for component in members]
            for box in boxes:
                x0, y0 = self.point(box.left, box.top)
                x1, y1 = self.point(box.right, box.bottom)
                self.painter.fillRect(pya.QRectF(x0, y0, max(x1 - x0, 1.5), max(y1 - y0, 1.5)), brush)
            bound = pya.DBox()
            for box in boxes:
                bound += box
            x0, y0 = self.point(bound.left, bound.top)
            x1, y1 = self.point(bound.right, bound.bottom)
            self.painter.setPen(pen(SPARE, 1.5))
            self.painter.setBrush(pya.QBrush(qcolour(SPARE), pya.Qt.NoBrush))
            self.painter.drawRoundedRect(pya.QRectF(x0 - 6, y0 - 6, x1 - x0 + 12, y1 - y0 + 12), 5, 5)
            if numbered:
                shade = qcolour(BACKGROUND)
                shade.setAlpha(200)
                middle = (x0 + x1) / 2
                self.painter.fillRect(pya.QRectF(middle - 11, y0 - 22, 22, 14), pya.QBrush(shade))
                self.text(middle, y0 - 15, group[len("spare_g"):], colour=SPARE, size=11, bold=True, align="center")

    def save(self):
        self.painter.end()
        self.canvas.setText("Comment", comment)
        if not self.canvas.save(png, "PNG"):
            sys.exit(f"layout image: could not write {png}")
        log(f"wrote {png} at {self.canvas.width()} x {self.canvas.height()}")


# Open a view without grid, texts or empty cells
def open_view(gds):
    view = pya.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    if gds is None:
        layout = pya.Layout()
        layout.dbu = 0.001
        return view, layout
    view.load_layout(gds, 0)
    view.max_hier()
    view.clear_layers()
    return view, view.cellview(0).layout()


def overlay(layout, number):
    return layout.layer(pya.LayerInfo(1000 + number, 0))


# List the units with their cell counts
def unit_entries(cells, unit_of, units, rest):
    counts = Counter(unit_of.get(c[0], rest[0]) for c in cells)
    entries = [(label, colour, plural(counts[label], "cell"), False) for label, _, colour in units]
    entries.append((rest[0], rest[1], f"{counts[rest[0]]:,} cells, the clock tree among them", False))
    return entries


# Add the cells and macros to the layout, one overlay layer a unit or master
def draw_cells(layout, cell, cells, unit_of, units, rest, sizes, first):
    numbers = {label: first + i for i, (label, _, _) in enumerate(units)}
    numbers[rest[0]] = first + len(units)
    for component in cells:
        number = numbers[unit_of.get(component[0], rest[0])]
        cell.shapes(overlay(layout, number)).insert(footprint(component, sizes))
    return numbers


def draw_macros(layout, cell, components, sizes, number):
    macros = [c for c in components if c[1] in MACRO_COLOURS]
    for component in macros:
        cell.shapes(overlay(layout, number + list(MACRO_COLOURS).index(component[1]))).insert(footprint(component, sizes))
    return macros


# Fill the cells of each unit with its colour
def add_unit_layers(view, numbers, units, rest):
    for label, colour in [(u[0], u[2]) for u in units] + [rest]:
        add_layer(view, f"{1000 + numbers[label]}/0@1", label, colour, colour, 0)


# Tile picture with its units, macros and pins
def row_picture():
    sizes, blocks = read_sizes(os.environ["IMAGE_LEFS"].split())
    die, components, pins, nets, _ = read_def(os.environ["IMAGE_DEF"], True)
    cells, unit_of = assign_units(components, nets, TILE_UNITS, blocks)
    cells, spares = spare_groups(cells)

    view, layout = open_view(os.environ["IMAGE_GDS"])
    tile = layout.top_cell()
    numbers = draw_cells(layout, tile, cells, unit_of, TILE_UNITS, TILE_REST, sizes, 0)
    macros = draw_macros(layout, tile, components, sizes, 20)
    outline = pya.DBox(*die)
    tile.shapes(overlay(layout, 30)).insert(outline)

    # Draw the routing faintly, then the cells, the macros and the outline over it
    add_layer(view, "60/0@1", "M6", 0x3A3A46, 0x3A3A46, 3)
    add_unit_layers(view, numbers, TILE_UNITS, TILE_REST)
    for index, master in enumerate(MACRO_COLOURS):
        add_layer(view, f"{1020 + index}/0@1", master, dim(MACRO_COLOURS[master], 0.45), MACRO_COLOURS[master], 5, 3)
    add_layer(view, "1030/0@1", "outline", 0xFFFFFF, 0xFFFFFF, 1, 2)

    scale = float(os.environ.get("IMAGE_SCALE", "9.5"))
    area = outline.enlarged(1.0, 1.0)
    picture = Picture(view, area, scale, (150, 50, 30, 20), 330)
    picture.render()
    picture.spares(spares, sizes, True)

    # Name the macros on their boxes
    for macro in macros:
        name, master = macro[:2]
        box = footprint(macro, sizes)
        x, y = picture.point(box.center().x, box.center().y)
        unit = name.split(".u_memory")[0]
        picture.text(x, y - 10, unit, size=15, bold=True, align="center")
        picture.text(x, y + 10, master, size=12, align="center")

    # Mark each pin group on the port edge and name it once
    groups = defaultdict(list)
    for name, x, y in pins:
        for label, pattern, colour in PIN_GROUPS:
            if re.match(pattern, name):
                groups[label].append((x, y))
                break
    edge_x, _ = picture.point(die[0], 0)
    for label, _, colour in PIN_GROUPS:
        places = groups[label]
        if not places:
            continue
        picture.painter.setPen(pen(colour, 2))
        for x, y in places:
            px, py = picture.point(x, y)
            picture.painter.drawLine(pya.QLineF(edge_x - 14, py, px + 6, py))
        _, top = picture.point(0, max(y for _, y in places))
        _, bottom = picture.point(0, min(y for _, y in places))
        if bottom - top > 6:
            picture.painter.drawLine(pya.QLineF(edge_x - 18, top, edge_x - 18, bottom))
        picture.text(edge_x - 24, (top + bottom) / 2, label, colour=colour, size=13, bold=True, align="right")
        log(f"pin group {label}: {len(places)} pins")

    # Explain the colours
    picture.text(picture.left, 24, f"cgra_row, routed, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", size=18, bold=True)
    y = picture.legend("Cells by unit", unit_entries(cells, unit_of, TILE_UNITS, TILE_REST) + [spare_entry(spares)],
                       picture.top + 10)
    y = picture.legend("Macros", [(m, MACRO_COLOURS[m], None, True) for m in MACRO_COLOURS], y)
    y = picture.legend("Pins", [(label, colour, plural(len(groups[label]), "pin"), False) for label, _, colour in PIN_GROUPS], y)
    picture.notes(y, ["Cells that synthesis left unnamed take", "the unit that most of their nets reach.",
                      "Rings mark the spare groups by number.", "M6 is drawn faintly."])
    picture.save()


# Name the pins on one edge by their buses, with a star for a shared prefix
def edge_pins(pins, test):
    buses = sorted({re.sub(r"\[.*", "", name) for name, x, y in pins if test(x, y) and name not in ("VDD", "VSS")})
    prefixes = Counter(bus.split("_")[0] for bus in buses)
    words = []
    for bus in buses:
        prefix = bus.split("_")[0]
        word = f"{prefix}_*" if prefixes[prefix] > 1 else bus
        if word not in words:
            words.append(word)
    return ", ".join(words)


# Name the tiles, the spine and the edges of the top
def label_top(picture, tiles, pins, die, sizes):
    outline = pya.DBox(*die)
    boxes = [footprint(t, sizes) for t in tiles]
    for (name, master, x, y, orient), box in zip(tiles, boxes):
        px, py = picture.point(box.center().x, box.top)
        shade = qcolour(BACKGROUND)
        shade.setAlpha(190)
        picture.painter.fillRect(pya.QRectF(px - 62, py + 4, 124, 40), pya.QBrush(shade))
        picture.text(px, py + 16, name.split(".")[0], size=17, bold=True, align="center")
        picture.text(px, py + 34, f"{master}, {orient}", colour=FAINT_TEXT, size=12, align="center")
    west = max(box.right for box in boxes if box.center().x < outline.center().x)
    east = min(box.left for box in boxes if box.center().x > outline.center().x)
    spine_x, north = picture.point((west + east) / 2, die[3])
    _, south = picture.point(0, die[1])
    picture.text(spine_x, north - 44, "spine", size=16, bold=True, align="center")
    picture.text(spine_x, north - 22, "north edge: " + edge_pins(pins, lambda x, y: y > outline.center().y), size=13, align="center")
    picture.text(spine_x, south + 22, "south edge: " + edge_pins(pins, lambda x, y: y < outline.center().y), size=13, align="center")

    # Mark each signal pin with a tick out of its nearest edge
    picture.painter.setPen(pen(0xFFFFFF, 2))
    for name, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        _, dx, dy = min((x - die[0], -1, 0), (die[2] - x, 1, 0), (y - die[1], 0, -1), (die[3] - y, 0, 1))
        px, py = picture.point(x, y)
        picture.painter.drawLine(pya.QLineF(px, py, px + 8 * dx, py - 8 * dy))


# Find the tiles among the top's blocks
def top_tiles(components, blocks):
    tiles = [c for c in components if c[1] in blocks and c[1] not in MACRO_COLOURS]
    if not tiles:
        sys.exit("layout image: the top holds no tile")
    return tiles


# Assembled top with the tiles drawn from their own layout
def assembly_picture():
    sizes, blocks = read_sizes(os.environ["IMAGE_LEFS"].split())
    die, components, pins, nets, stripes = read_def(os.environ["IMAGE_DEF"], True)
    cells, unit_of = assign_units(components, nets, SPINE_UNITS, blocks)
    cells, spares = spare_groups(cells)
    tile_die, tile_components, _, _, _ = read_def(os.environ["IMAGE_TILE_DEF"], False)
    tile_cells = [c for c in tile_components if c[1] not in blocks and not c[1].startswith(PHYSICAL_MASTERS)]
    tiles = top_tiles(components, blocks)

    # Add the tile's cells and macros to its one layout, which all copies share
    view, layout = open_view(os.environ["IMAGE_GDS"])
    top = layout.top_cell()
    tile = layout.cell(tiles[0][1])
    numbers = draw_cells(layout, top, cells, unit_of, SPINE_UNITS, SPINE_REST, sizes, 0)
    draw_macros(layout, tile, tile_components, sizes, 20)
    for component in tile_cells:
        tile.shapes(overlay(layout, 40)).insert(footprint(component, sizes))
    tile.shapes(overlay(layout, 30)).insert(pya.DBox(*tile_die))
    mesh_layers = os.environ.get("IMAGE_MESH_LAYERS", "M7 M8 M9").split()
    for layer in mesh_layers:
        for line in stripes[layer]:
            top.shapes(overlay(layout, 50)).insert(line)
    log(f"{len(tiles)} tiles of {len(tile_cells)} cells each")

    # Draw tiles and macros strongly, the spine by unit and the mesh faintly
    add_layer(view, "1040/0@1", "tile cells", TILE_CELLS, TILE_CELLS, 0)
    add_layer(view, "1050/0@1", "power mesh", MESH, MESH, 0)
    add_unit_layers(view, numbers, SPINE_UNITS, SPINE_REST)
    for index, master in enumerate(MACRO_COLOURS):
        add_layer(view, f"{1020 + index}/0@1", master, dim(MACRO_COLOURS[master], 0.5), MACRO_COLOURS[master], 5, 2)
    add_layer(view, "1030/0@1", "tile outline", 0xFFFFFF, 0xFFFFFF, 1, 2)

    scale = float(os.environ.get("IMAGE_SCALE", "3.9"))
    area = pya.DBox(*die).enlarged(2.0, 2.0)
    picture = Picture(view, area, scale, (30, 100, 30, 60), 330)
    picture.render()
    label_top(picture, tiles, pins, die, sizes)
    picture.spares(spares, sizes, False)

    # Explain the colours
    picture.text(picture.left, 24, f"cgra_top, routed and assembled, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", size=18, bold=True)
    y = picture.legend("Spine cells by unit", unit_entries(cells, unit_of, SPINE_UNITS, SPINE_REST) + [spare_entry(spares)],
                       picture.top + 10)
    y = picture.legend("Tiles", [("tile outline", 0xFFFFFF, f"{len(tiles)} copies of {tile.name}", True),
                                 ("tile cells", TILE_CELLS, f"{len(tile_cells):,} cells a tile", False)]
                       + [(m, MACRO_COLOURS[m], None, True) for m in MACRO_COLOURS], y)
    y = picture.legend("Power", [("power mesh", MESH, f"stripes on {', '.join(l for l in mesh_layers if stripes[l])}", False)], y)
    picture.notes(y, ["Cells that synthesis left unnamed take",
                      "the unit that most of their nets reach.", "Rings mark the spine's spare groups.",
                      "White ticks mark the top's pins."])
    picture.save()


# Placed top with the tiles as abstracts
def placement_picture():
    sizes, blocks = read_sizes(os.environ["IMAGE_LEFS"].split())
    die, components, pins, nets, _ = read_def(os.environ["IMAGE_DEF"], True)
    cells, unit_of = assign_units(components, nets, SPINE_UNITS, blocks)
    tiles = top_tiles(components, blocks)

    # Draw into an empty layout, since a placed DEF has no GDS
    view, layout = open_view(None)
    top = layout.create_cell("cgra_top")
    numbers = draw_cells(layout, top, cells, unit_of, SPINE_UNITS, SPINE_REST, sizes, 0)
    for tile in tiles:
        top.shapes(overlay(layout, 30)).insert(footprint(tile, sizes))
    top.shapes(overlay(layout, 31)).insert(pya.DBox(*die))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    add_layer(view, "1031/0@1", "die", 0x5A6270, 0x5A6270, 1)
    add_layer(view, "1030/0@1", "tile abstract", 0x1B2230, 0xFFFFFF, 0, 2)
    add_unit_layers(view, numbers, SPINE_UNITS, SPINE_REST)

    scale = float(os.environ.get("IMAGE_SCALE", "3.9"))
    area = pya.DBox(*die).enlarged(2.0, 2.0)
    picture = Picture(view, area, scale, (30, 100, 30, 60), 330)
    picture.render()
    label_top(picture, tiles, pins, die, sizes)

    # Explain the colours
    picture.text(picture.left, 24, f"cgra_top, placed, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", size=18, bold=True)
    y = picture.legend("Spine cells by unit", unit_entries(cells, unit_of, SPINE_UNITS, SPINE_REST), picture.top + 10)
    y = picture.legend("Tiles", [("tile abstract", 0xFFFFFF, f"{len(tiles)} copies of {tiles[0][1]}", True)], y)
    picture.notes(y, ["Cells that synthesis left unnamed take",
                      "the unit that most of their nets reach.", "White ticks mark the top's pins."])
    picture.save()


# Draw the picture asked for
pictures = {"row": row_picture, "assembly": assembly_picture, "placement": placement_picture}
if kind not in pictures:
    sys.exit(f"layout image: unknown picture {kind}")
# Leave at once on an error, because KLayout crashes when Python frees a painter still in use.
try:
    pictures[kind]()
except Exception:
    import traceback
    traceback.print_exc()
    sys.stdout.flush()
    os._exit(1)
