# Spare cell tables
import argparse
import math
import re
import sys
from collections import Counter

NEIGHBOURS = 50
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")
HEADINGS = {"cgra_row": "Tile", "cgra_top": "Spine"}


def log(message):
    print(f"spare table: {message}", flush=True)


def fail(message):
    sys.exit(f"spare table: {message}")


# Read the spare settings of a level
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    values = {}
    for name in ("SPARE_PREFIX", "SPARE_KINDS", "SPARE_TIE_CELL", "SPARE_RADIUS"):
        found = re.search(rf"^set {name} (?:\{{(.*?)\}}|(\S+))", text, re.S | re.M)
        if not found:
            fail(f"{path} sets no {name}")
        values[name] = found.group(1) if found.group(1) is not None else found.group(2)
    words = values["SPARE_KINDS"].split()
    if not words or len(words) % 3:
        fail(f"{path}: SPARE_KINDS is not a list of kind, master and count")
    kinds = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    return values["SPARE_PREFIX"], kinds, values["SPARE_TIE_CELL"], float(values["SPARE_RADIUS"])


# Read the size, class and pins of every cell in the LEFs
def read_cells(paths):
    cells = {}
    for path in paths:
        macro, pin, complete = None, None, False
        try:
            source = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "class": "", "pins": {}}
                elif macro and pin is None and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[macro]["pins"][pin]["use"] = words[1]
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[0] == "CLASS":
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
                elif words[:2] == ["END", "LIBRARY"]:
                    complete = True
        if not complete or macro:
            fail(f"{path} ends before END LIBRARY")
    return cells


def standard(cell):
    words = cell["class"].split()
    return bool(words) and words[0] == "CORE" and not any(w in PHYSICAL_CLASSES for w in words[1:])


# Read the design name and the placed components of a DEF, and its ports and nets if asked
def read_def(path, whole=False):
    design, scale, components = None, None, []
    ports, nets = {}, {}
    counts, ends = {}, set()
    place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        section, statement, net = None, "", {"name": None}
        for line in source:
            if section is None:
                words = line.split()
                if design is None and line.startswith("DESIGN "):
                    design = words[1]
                elif scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(words[3])
                elif words and words[0] in ("COMPONENTS", "PINS", "NETS") and words[-1] == ";":
                    section = words[0]
                    counts[section] = [int(words[1]), 0]
                elif words[:2] == ["END", "DESIGN"]:
                    ends.add("DESIGN")
                continue
            if line.startswith("END " + section):
                ends.add(section)
                if section == "COMPONENTS" and not whole:
                    break
                section, statement = None, ""
                continue
            if section == "NETS":
                read_net_line(line, net, nets)
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            counts[section][1] += 1
            if section == "PINS":
                read_port(statement, scale, ports)
                statement = ""
                continue
            words = statement.split()
            found = place.search(statement)
            statement = ""
            if len(words) < 3 or not found:
                continue
            x, y, orient = found.groups()
            components.append((words[1].replace("\\", ""), words[2], int(x) / scale, int(y) / scale, orient))
    if design is None or scale is None:
        fail(f"{path} has no DESIGN or UNITS")
    if "NETS" in counts:
        counts["NETS"][1] = len(nets)
    for name in ("COMPONENTS", "PINS", "NETS", "DESIGN") if whole else ("COMPONENTS",):
        if name not in ends:
            fail(f"{path} ends before END {name}")
        if name in counts and counts[name][0] != counts[name][1]:
            fail(f"{path} gives {counts[name][0]} {name} and holds {counts[name][1]}")
    if not whole:
        log(f"read {path}: {design}, {len(components):,} placed components")
        return design, components
    log(f"read {path}: {design}, {len(components):,} placed components, {len(ports)} ports, {len(nets):,} nets")
    return design, components, ports, nets


# Take the connections of a net from one line of the NETS section
# A net's statement runs to its semicolon, and its connections come before its first "+".
def read_net_line(line, net, nets):
    words = line.split()
    if net["name"] is None and not words:
        return
    if net["name"] is None:
        if len(words) < 2 or words[0] != "-":
            fail(f"unparsed line in NETS: {line.strip()[:80]}")
        net["name"] = words[1].replace("\\", "")
        net["connecting"] = True
        nets[net["name"]] = []
        words = words[2:]
    index = 0
    while net["connecting"] and index < len(words):
        if words[index] == "(" and ")" in words[index + 3:index + 6]:
            nets[net["name"]].append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
            index = words.index(")", index) + 1
        elif words[index] in ("+", ";"):
            net["connecting"] = False
        else:
            fail(f"unparsed connection of {net['name']}: {line.strip()[:80]}")
    if line.rstrip().endswith(";"):
        net["name"] = None


# Give the box of a port's shapes, placed and turned, in um
def read_port(statement, scale, ports):
    words = statement.split()
    name = words[1].replace("\\", "")
    boxes = []
    for part in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
        found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", part)
        if not found:
            continue
        x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
        for rect in re.finditer(r"\+ LAYER \S+ (?:\+ \w+ \S+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part):
            x1, y1, x2, y2 = (int(v) for v in rect.groups())
            corners = [turn(orient, x1, y1), turn(orient, x2, y2)]
            boxes.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    if boxes:
        ports[name] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / scale,
                       (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / scale)


# Turn a point of a port by its orientation
def turn(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def centre(component, cells):
    name, master, x, y, orient = component
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# Name the unit of a cell, or None for a cell outside every unit
def unit_of(name):
    if "." not in name:
        return None
    head, tail = name.split(".", 1)
    if re.fullmatch(r"_\d+_", tail.rsplit(".", 1)[-1]):
        return None
    return re.sub(r"\[.*\]$", "", head)


# Collect the groups of a level and hold them to its settings
def level_groups(components, cells, prefix, kinds, tie_cell):
    pattern = re.compile(rf"{re.escape(prefix)}(\d+)_")
    groups = {}
    for component in components:
        found = pattern.match(component[0])
        if found:
            groups.setdefault(prefix + found.group(1), {})[component[0]] = component
    if not groups:
        fail(f"no cell named {prefix}NN_* is placed")
    for group, members in sorted(groups.items()):
        expected = {f"{group}_{kind}_{k}": master for kind, master, count in kinds for k in range(count)}
        expected[f"{group}_tie"] = tie_cell
        for name, master in expected.items():
            if name not in members:
                fail(f"{group} has no {name}")
            if members[name][1] != master:
                fail(f"{name} is a {members[name][1]}, the settings give {master}")
        extra = sorted(set(members) - set(expected))
        if extra:
            fail(f"{group} holds {extra[0]}, which the settings do not give")
        for name, master in expected.items():
            if master not in cells or cells[master]["size"] is None:
                fail(f"no LEF gives the size of {master}")
    return groups


# Find the logic cell farthest from its nearest point, and that distance
def reach_to(logic_centres, points):
    if not points:
        return math.inf, None
    worst, worst_cell = -1.0, None
    for component, cx, cy in logic_centres:
        distance = min((cx - px) ** 2 + (cy - py) ** 2 for px, py in points)
        if distance > worst:
            worst, worst_cell = distance, component
    return math.sqrt(worst), worst_cell


# Write the section of one level
def level_section(def_path, settings_path, cells):
    design, components = read_def(def_path)
    prefix, kinds, tie_cell, radius = read_settings(settings_path)
    groups = level_groups(components, cells, prefix, kinds, tie_cell)
    spare_names = {name for members in groups.values() for name in members}

    # Count the placed standard cells, fill, tap and decap cells aside
    others = Counter(c[1] for c in components if c[1] not in cells)
    placed = [c for c in components if c[1] in cells and standard(cells[c[1]])]
    logic = [c for c in placed if c[0] not in spare_names]
    log(f"{design}: {len(placed):,} placed standard cells, {sum(others.values())} components of other masters "
        f"({', '.join(sorted(others))})")

    # Find the centre, size and unit of each group
    named = sorted((centre(c, cells), unit_of(c[0]), c[0]) for c in logic if unit_of(c[0]))
    rows = []
    centres = []
    for group in sorted(groups, key=lambda g: int(g[len(prefix):])):
        members = groups[group]
        points = [centre(c, cells) for c in members.values()]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        nearest = sorted(named, key=lambda n: (math.hypot(n[0][0] - x, n[0][1] - y), n[2]))[:NEIGHBOURS]
        votes = Counter(n[1] for n in nearest)
        unit = min(votes, key=lambda u: (-votes[u], u)) if votes else "none"
        spares = len(members) - 1
        rows.append((group, x, y, spares, unit))
        centres.append((x, y))
        log(f"{design}: {group} at ({x:.2f}, {y:.2f}) um, {spares} spares, among {unit} ({votes[unit]} of {len(nearest)})")

    # Measure how far the logic lies from its nearest group
    logic_centres = [(c, *centre(c, cells)) for c in logic]
    reach, farthest, farthest_group = -1.0, None, None
    for component, cx, cy in logic_centres:
        distance, index = min((math.hypot(cx - x, cy - y), i) for i, (x, y) in enumerate(centres))
        if distance > reach:
            reach, farthest, farthest_group = distance, (component, cx, cy), rows[index][0]

    # Measure how far the logic lies from the nearest spare of each kind, as the targets check does
    kind_reach = []
    for kind, master, count in kinds:
        points = [centre(members[f"{group}_{kind}_{k}"], cells) for group, members in groups.items() for k in range(count)]
        worst, worst_cell = reach_to(logic_centres, points)
        kind_reach.append((kind, master, len(points), worst, worst_cell))
        log(f"{design}: {kind} worst {worst:.1f} um, at {worst_cell[0]}")
    kind_worst = max(kind_reach, key=lambda r: r[3])
    spare_count = sum(r[3] for r in rows)
    log(f"{design}: {len(rows)} groups, {spare_count} spares, every logic cell within {kind_worst[3]:.1f} um of a spare "
        f"of each kind and {reach:.1f} um of a group's centre")
    if kind_worst[3] > radius:
        log(f"{design}: warning, the reach of {kind_worst[3]:.1f} um to a spare of each kind exceeds the limit of {radius:g} um")

    # Name the kinds of one group
    numbers = {1: "", 2: "two ", 3: "three ", 4: "four "}
    kind_words = [f"``{kind}`` ({numbers.get(count, f'{count} ')}{master})" for kind, master, count in kinds]
    per_group = sum(count for _, _, count in kinds)
    share = 100.0 * spare_count / len(logic)
    heading = f"{HEADINGS.get(design, 'Level')} ``{design}``"
    (far_name, far_master, *_), far_x, far_y = farthest
    kind_name, _, _, kind_distance, (kind_cell, kind_cell_master, *_) = kind_worst
    reach_words = "within" if kind_distance <= radius else "beyond"

    lines = [heading, "~" * len(heading), ""]
    lines += wrap(f"Each group of ``{design}`` holds {per_group} spares and a tie cell ({tie_cell}). Its spares "
                  f"by kind are {', '.join(kind_words[:-1])} and {kind_words[-1]}. The level has {len(rows)} groups with "
                  f"{spare_count} spares, {share:.2f}% of the {len(logic):,} other placed standard cells (fill, "
                  f"tap and decap cells not counted), as the targets check counts them.")
    lines.append("")
    lines += wrap(f"The reach to a spare of each kind is {kind_distance:.1f} um, {reach_words} the {radius:g} um "
                  f"limit. This is the measure of the targets check: every other standard cell lies within "
                  f"{kind_distance:.1f} um of the nearest spare of every kind, centre to centre. The worst "
                  f"kind is ``{kind_name}``, at ``{kind_cell}`` ({kind_cell_master}). The reach to a group's "
                  f"centre, which the check does not use, is {reach:.1f} um. The cell farthest from every "
                  f"group's centre is ``{far_name}`` "
                  f"({far_master}) at ({far_x:.2f}, {far_y:.2f}) um, {reach:.1f} um from "
                  f"``{farthest_group}``.")
    lines += ["", f".. list-table:: Reach to the nearest spare of each kind in ``{design}``", "   :header-rows: 1", "",
              "   * - kind", "     - master", "     - spares", "     - reach (um)", "     - farthest cell"]
    for kind, master, count, distance, (cell_name, *_) in kind_reach:
        lines += [f"   * - ``{kind}``", f"     - {master}", f"     - {count}", f"     - {distance:.1f}",
                  f"     - ``{cell_name}``"]
    lines += ["", f".. list-table:: Spare groups of ``{design}``", "   :header-rows: 1", "",
              "   * - group", "     - x (um)", "     - y (um)", "     - spares", "     - unit around it"]
    for group, x, y, spares, unit in rows:
        lines += [f"   * - ``{group}``", f"     - {x:.2f}", f"     - {y:.2f}", f"     - {spares}", f"     - ``{unit}``"]
    return lines + [""]


# Read a report of one line a spare, its name first and numbers from the given column on
def read_report(path, fields, first_number):
    rows = {}
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != fields or words[0] in rows:
                fail(f"unparsed line in {path}: {line.strip()}")
            try:
                numbers = [float(word) for word in words[first_number:]]
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
            rows[words[0]] = words[1:first_number] + numbers
    if not rows:
        fail(f"{path} lists no spare")
    log(f"read {path}: {len(rows)} spares")
    return rows


# List the signal pins of a master in one direction
def signal_pins(cell, direction):
    return [pin for pin, entry in cell["pins"].items()
            if entry["direction"] == direction and entry["use"] not in ("POWER", "GROUND")]


def and_list(words):
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


# Write the section of one level after a metal-only fix
def fix_section(base_path, fixed_path, settings_path, report_path, slack_path, cells):
    base_design, base_components = read_def(base_path)
    design, components, ports, nets = read_def(fixed_path, whole=True)
    if base_design != design:
        fail(f"{base_path} holds {base_design} and {fixed_path} holds {design}")
    prefix, kinds, tie_cell, radius = read_settings(settings_path)
    base_groups = level_groups(base_components, cells, prefix, kinds, tie_cell)
    groups = level_groups(components, cells, prefix, kinds, tie_cell)
    fix_report = read_report(report_path, 5, 4)
    slack_report = read_report(slack_path, 3, 1)

    # Hold every component of the fixed layout to its place in the base
    base_places = {c[0]: c[1:] for c in base_components}
    moved = [c[0] for c in components if base_places.get(c[0]) != c[1:]]
    if moved or len(base_places) != len(components):
        fail(f"{fixed_path} does not hold the {len(base_places):,} components of {base_path} in place "
             f"({len(components):,} components, {len(moved)} moved or new{', first ' + moved[0] if moved else ''})")

    # Index the net of every pin
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net
    placed = {c[0]: c for c in components}

    # Find the place of a net's driver, a cell's output first, else a port
    def driver_place(net):
        for inst, pin in nets[net]:
            if inst in placed and placed[inst][1] in cells:
                entry = cells[placed[inst][1]]["pins"].get(pin)
                if entry and entry["direction"] in ("OUTPUT", "INOUT") and entry["use"] not in ("POWER", "GROUND"):
                    return centre(placed[inst], cells)
        for inst, pin in nets[net]:
            if inst == "PIN" and pin in ports:
                return ports[pin]
        fail(f"{fixed_path}: net {net} has no driver that the LEFs or the ports describe")

    # Sort the spares into used and free
    order = {kind: i for i, (kind, _, _) in enumerate(kinds)}
    used, free_points = [], {kind: [] for kind, _, _ in kinds}
    left = {group: Counter() for group in groups}
    tie_outputs = signal_pins(cells[tie_cell], "OUTPUT")
    if len(tie_outputs) != 1:
        fail(f"{tie_cell} has {len(tie_outputs)} outputs in the LEFs")
    for group in sorted(groups, key=lambda g: int(g[len(prefix):])):
        members = groups[group]
        tie_net = pin_net.get((f"{group}_tie", tie_outputs[0]))
        if tie_net is None:
            fail(f"{group}_tie drives no net")
        names = sorted((n for n in members if n != f"{group}_tie"),
                       key=lambda n: (order[n[len(group) + 1:].rsplit("_", 1)[0]], int(n.rsplit("_", 1)[1])))
        for name in names:
            component = members[name]
            kind = name[len(group) + 1:].rsplit("_", 1)[0]
            cell = cells[component[1]]
            driven = [pin_net[(name, pin)] for pin in signal_pins(cell, "OUTPUT") if (name, pin) in pin_net]
            inputs = signal_pins(cell, "INPUT")
            loose = [pin for pin in inputs if pin_net.get((name, pin)) != tie_net]
            open_pins = [pin for pin in inputs if (name, pin) not in pin_net]
            if open_pins:
                fail(f"{name} {open_pins[0]} is on no net")
            if not driven:
                if loose:
                    fail(f"{name} drives no net, but its {loose[0]} is on {pin_net[(name, loose[0])]}")
                left[group][kind] += 1
                free_points[kind].append(centre(component, cells))
                continue
            if not loose:
                fail(f"{name} drives {driven[0]}, but every input is on {tie_net}")

            # Measure from the farthest driver of its inputs, the clock pin aside
            x, y = centre(component, cells)
            gaps = []
            for pin in loose:
                if cell["pins"][pin]["use"] != "CLOCK":
                    driver_x, driver_y = driver_place(pin_net[(name, pin)])
                    gaps.append(abs(driver_x - x) + abs(driver_y - y))
            clock = [pin_net[(name, pin)] for pin in loose if cell["pins"][pin]["use"] == "CLOCK"]
            used.append((name, group, kind, component[1], driven[0], max(gaps, default=0.0), clock))

    # Hold the spares used to the fix's reports
    found = [entry[0] for entry in used]
    for report, path in ((fix_report, report_path), (slack_report, slack_path)):
        if set(report) != set(found):
            difference = sorted(set(report) ^ set(found))
            fail(f"{path} lists {len(report)} spares used and {fixed_path} shows {len(found)}, "
                 f"{difference[0]} in only one of them")
    for name, group, kind, master, net, distance, clock in used:
        report_master, fix_cell, report_net, report_distance = fix_report[name]
        if report_master != master or report_net != net:
            fail(f"{name} is a {master} driving {net}, {report_path} gives a {report_master} driving {report_net}")
        if abs(report_distance - distance) > 0.051:
            fail(f"{name} is {distance:.2f} um from its fan-in, {report_path} gives {report_distance:.1f} um")
    log(f"{design}: {len(used)} spares used, each as {report_path} gives it")

    # Measure the reach to the nearest free spare of each kind, and to any spare in the base
    spare_names = {name for members in groups.values() for name in members}
    logic = [c for c in components if c[1] in cells and standard(cells[c[1]]) and c[0] not in spare_names]
    logic_centres = [(c, *centre(c, cells)) for c in logic]
    kind_reach = []
    for kind, master, count in kinds:
        points = [centre(members[f"{group}_{kind}_{k}"], cells) for group, members in base_groups.items() for k in range(count)]
        before, _ = reach_to(logic_centres, points)
        after, far_cell = reach_to(logic_centres, free_points[kind])
        kind_reach.append((kind, master, len(free_points[kind]), len(points), before, after, far_cell))
        log(f"{design}: {kind} worst {after:.1f} um over {len(free_points[kind])} free spares, {before:.1f} um in the base")

    # Describe the spares used
    heading = f"{HEADINGS.get(design, 'Level')} ``{design}``"
    total = sum(len(members) - 1 for members in groups.values())
    taken_kinds = Counter(entry[2] for entry in used)
    taken_groups = {entry[1] for entry in used}
    registers = [(fix_report[entry[0]][1].split(":", 1)[1], entry[0], entry[6]) for entry in used
                 if fix_report[entry[0]][1].startswith("register:")]
    distances = [entry[5] for entry in used]
    setups = [slack_report[entry[0]][0] for entry in used]
    holds = [slack_report[entry[0]][1] for entry in used]
    lines = [heading, "^" * len(heading), ""]
    text = (f"The figures of ``{design}`` come from {base_path} and {fixed_path}, with the fix's reports "
            f"{report_path} and {slack_path}. The fix uses {len(used)} of the level's {total} spares, "
            f"in {len(taken_groups)} of its {len(groups)} groups, and leaves every other spare with all "
            f"its inputs on its group's tie net. By kind, it uses "
            f"{and_list([f'{taken_kinds[kind]} ``{kind}``' for kind, _, _ in kinds if taken_kinds[kind]])}.")
    if registers:
        text += (" The new registers are " + and_list([f"``{register}`` on ``{spare}``" for register, spare, _ in registers])
                 + f", clocked from {and_list(sorted({f'``{net}``' for _, _, nets_ in registers for net in nets_}))}.")
    text += (f" The distance from fan-in runs from {min(distances):.1f} to {max(distances):.1f} um. Through "
             f"these spares the worst setup slack at the slow corner is {min(setups):.1f} ps and the worst hold "
             f"slack at the fast corner is {min(holds):.1f} ps.")
    lines += wrap(text)
    lines += ["", f".. list-table:: Spares used in ``{design}``", "   :header-rows: 1", "",
              "   * - spare", "     - group", "     - kind", "     - master", "     - output net",
              "     - from fan-in (um)", "     - setup slack (ps)", "     - hold slack (ps)"]
    for name, group, kind, master, net, distance, _ in used:
        setup, hold = slack_report[name]
        lines += [f"   * - ``{name}``", f"     - ``{group}``", f"     - ``{kind}``", f"     - {master}",
                  f"     - ``{net}``", f"     - {distance:.1f}", f"     - {setup:.1f}", f"     - {hold:.1f}"]

    # Describe the spares left and their reach
    worst_before = max(entry[4] for entry in kind_reach)
    worst = max(kind_reach, key=lambda entry: entry[5])
    grown = [entry for entry in kind_reach if round(entry[5], 1) > round(entry[4], 1)]
    text = (f"After the fix {sum(entry[2] for entry in kind_reach)} spares are left. ")
    empty = [entry[0] for entry in kind_reach if entry[2] == 0]
    if empty:
        text += f"No spare of {and_list([f'``{kind}``' for kind in empty])} is left. "
    else:
        reach_words = "within" if worst[5] <= radius else "beyond"
        text += (f"The reach to a free spare of each kind is {worst[5]:.1f} um, {reach_words} the {radius:g} um "
                 f"limit of the targets check, against {worst_before:.1f} um with every spare free. The worst kind is ``{worst[0]}``, "
                 f"at ``{worst[6][0]}`` ({worst[6][1]}). ")
    if grown:
        most = max(grown, key=lambda entry: entry[5] - entry[4])
        text += (f"The reach grew for {len(grown)} of the {len(kinds)} kinds "
                 f"({and_list([f'``{entry[0]}``' for entry in grown])}), most for ``{most[0]}``, "
                 f"from {most[4]:.1f} to {most[5]:.1f} um.")
    else:
        text += "No kind's reach grew."
    lines += [""] + wrap(text)
    lines += ["", f".. list-table:: Reach to the nearest free spare of each kind in ``{design}``", "   :header-rows: 1", "",
              "   * - kind", "     - master", "     - free", "     - reach before (um)", "     - reach after (um)",
              "     - growth (um)", "     - farthest cell"]
    for kind, master, free, count, before, after, far_cell in kind_reach:
        if far_cell is None:
            lines += [f"   * - ``{kind}``", f"     - {master}", f"     - 0 of {count}", f"     - {before:.1f}",
                      "     - none left", "     -", "     -"]
            continue
        lines += [f"   * - ``{kind}``", f"     - {master}", f"     - {free} of {count}", f"     - {before:.1f}",
                  f"     - {after:.1f}", f"     - {round(after, 1) - round(before, 1):.1f}", f"     - ``{far_cell[0]}``"]
    lines += ["", f".. list-table:: Spares left by group and kind in ``{design}``", "   :header-rows: 1", "",
              "   * - group"] + [f"     - ``{kind}``" for kind, _, _ in kinds] + ["     - all"]
    for group in sorted(groups, key=lambda g: int(g[len(prefix):])):
        lines += [f"   * - ``{group}``"] + [f"     - {left[group][kind]}" for kind, _, _ in kinds]
        lines += [f"     - {sum(left[group].values())}"]
    lines += ["   * - all"] + [f"     - {sum(left[g][kind] for g in groups)}" for kind, _, _ in kinds]
    lines += [f"     - {sum(sum(counts.values()) for counts in left.values())}"]
    log(f"{design}: {len(used)} spares used in {len(taken_groups)} groups, {sum(entry[2] for entry in kind_reach)} left, "
        f"reach {worst[5]:.1f} um against {worst_before:.1f} um in the base")
    return lines + [""]


def wrap(text, width=76):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def main():
    parser = argparse.ArgumentParser(description="Write the spare group tables of the levels, or the spares that a fix used and left.")
    levels = parser.add_mutually_exclusive_group(required=True)
    levels.add_argument("--level", nargs=2, action="append", metavar=("DEF", "SETTINGS"))
    levels.add_argument("--fix", nargs=5, action="append",
                        metavar=("BASE_DEF", "FIXED_DEF", "SETTINGS", "SPARES_REPORT", "SLACK_REPORT"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lef)
    if args.fix:
        lines = wrap("This page is generated by scripts/spare_table.py (``make spare-eco-table``) from the final "
                     "DEFs of the base and of the fix, the settings of each level and the fix's reports of the "
                     "spares used and of their slack. A spare is used when its output drives a net, and a used "
                     "spare has inputs off its group's tie net. The distance from fan-in is measured as the fix's "
                     "report measures it, from the spare's centre to the centre of the farthest cell or port that "
                     "drives one of its inputs, along x plus y, with the tie net and the clock pin left out. The "
                     "drivers are found in the nets of the fixed DEF, and the page is written only when every "
                     "spare, net and distance agrees with the fix's report. The slack is the flow's worst setup "
                     "slack at the slow corner and worst hold slack at the fast corner through the spare. The "
                     "reach is measured as the targets check (scripts/check_targets.tcl) measures it, from each "
                     "logic cell to the nearest spare of one kind, centre to centre. Before the fix every spare "
                     "counts, in the base's final DEF. After it only the free spares count.")
        lines.append("")
        for base_path, fixed_path, settings_path, report_path, slack_path in args.fix:
            lines += fix_section(base_path, fixed_path, settings_path, report_path, slack_path, cells)
    else:
        lines = wrap("This page is generated by scripts/spare_table.py (``make spare-table``) from the final DEF "
                     "and the settings of each level. A cell's place is the centre of its placed outline. The reach "
                     "to a spare of each kind is the distance from each logic cell to the nearest spare of one kind, "
                     "taken at its worst over the level's cells and kinds, as the targets check "
                     "(scripts/check_targets.tcl) holds it to the limit. The centre of a group is the mean of its "
                     "cells' centres, tie cell included, "
                     f"and the unit around it is the most common unit among the {NEIGHBOURS} nearest cells "
                     "that carry a unit's name.")
        lines.append("")
        for def_path, settings_path in args.level:
            lines += level_section(def_path, settings_path, cells)
    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    log(f"wrote {args.out}")


main()
