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
    text = open(path).read()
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


# Read the size and class of every cell in the LEFs
def read_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "class": ""}
            elif macro and words[0] == "CLASS":
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return cells


def standard(cell):
    words = cell["class"].split()
    return bool(words) and words[0] == "CORE" and not any(w in PHYSICAL_CLASSES for w in words[1:])


# Read the design name and the placed components of a DEF
def read_def(path):
    design, scale, components = None, None, []
    place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as source:
        inside, statement = False, ""
        for line in source:
            if design is None and line.startswith("DESIGN "):
                design = line.split()[1]
            elif scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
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
    log(f"read {path}: {design}, {len(components):,} placed components")
    return design, components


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
        worst, worst_cell = -1.0, None
        for component, cx, cy in logic_centres:
            distance = min((cx - px) ** 2 + (cy - py) ** 2 for px, py in points)
            if distance > worst:
                worst, worst_cell = distance, component
        kind_reach.append((kind, master, len(points), math.sqrt(worst), worst_cell))
        log(f"{design}: {kind} worst {math.sqrt(worst):.1f} um, at {worst_cell[0]}")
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
    parser = argparse.ArgumentParser(description="Write the spare group tables of the levels.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DEF", "SETTINGS"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lef)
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
