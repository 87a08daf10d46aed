#!/usr/bin/env python3
"""DRC windows that a metal-only fix's rerouted shapes cross, and the draws that checked them"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


def fail(text):
    sys.exit(f"drc windows: {text}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the fix")
parser.add_argument("--diff", required=True, help="report of scripts/metal_diff.py")
parser.add_argument("--draw", action="append", default=[], help="NAME=FOLDER of a sign-off run's drc windows")
parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the die and its grid of windows
text = open(arguments.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail(f"no units or die area in {arguments.def_file}")
dbu = int(units.group(1))
x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
columns = math.ceil((x1 - x0) / arguments.window)
rows = math.ceil((y1 - y0) / arguments.window)
width = (x1 - x0) / columns
height = (y1 - y0) / rows
print(f"drc windows: die {x1 - x0:.2f} x {y1 - y0:.2f} um in {columns} x {rows} windows", flush=True)


def window_of(x, y):
    return min(columns - 1, max(0, int((x - x0) / width))), min(rows - 1, max(0, int((y - y0) / height)))


# Find the windows that the changed shapes cross
crossed = {}
for line in open(arguments.diff):
    if line.startswith("box "):
        layer, *box = line.split()[1:]
        left, bottom, right, top = (int(value) / dbu for value in box)
        first = window_of(left, bottom)
        last = window_of(right, top)
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                crossed.setdefault((column, row), set()).add(layer)
if not crossed:
    fail(f"no changed shape in {arguments.diff}")
print(f"drc windows: {len(crossed)} windows crossed by rerouted shapes", flush=True)

# Place each drawn window on the grid cell that holds most of its small shapes
# The clip keeps whole shapes that cross the window, so straps and long wires reach
# past it, while vias and short pieces lie within it or touch its edge.
checked = {}
for entry in arguments.draw:
    name, folder = entry.split("=", 1)
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        fail(f"no windows in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        area = {}
        small = 0.5 * min(width, height) / layout.dbu
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if box.width() > small or box.height() > small:
                    continue
                centre = box.center()
                cell = window_of(centre.x * layout.dbu, centre.y * layout.dbu)
                area[cell] = area.get(cell, 0) + 1
        if not area:
            fail(f"{path} has no shape to place")
        checked.setdefault(max(area, key=area.get), []).append(name)
    if len({window for window, draws in checked.items() if name in draws}) != len(files):
        fail(f"draw {name}: two windows fell on one grid cell")
    print(f"drc windows: draw {name} checked {len(files)} windows", flush=True)

# Report each crossed window and whether a draw checked it
missed = [window for window in sorted(crossed) if window not in checked]
with open(arguments.out, "w") as report:
    report.write(f"# Windows of {width:.2f} x {height:.2f} um crossed by rerouted shapes, written by scripts/drc_windows.py\n")
    for window in sorted(crossed):
        column, row = window
        draws = ",".join(sorted(set(checked.get(window, [])))) or "none"
        report.write(f"window {column} {row} x {x0 + column * width:.2f} y {y0 + row * height:.2f} "
                     f"layers {','.join(sorted(crossed[window]))} checked {draws}\n")
    report.write(f"crossed {len(crossed)} checked {len(crossed) - len(missed)} unchecked {len(missed)}\n")
print(f"drc windows: {len(crossed) - len(missed)} of {len(crossed)} crossed windows checked", flush=True)
