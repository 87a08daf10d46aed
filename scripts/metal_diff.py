#!/usr/bin/env python3
"""Routing layers changed by a metal-only fix"""
import re
import sys


def fail(text):
    sys.exit(f"metal diff: {text}")


def read_via_layers(lef_files, def_text):
    """Give the layers of every via, from the LEFs and the DEF's own vias"""
    layers = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            layers[name] = sorted(set(re.findall(r"^\s*LAYER (\S+)", body, re.M)))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if named:
                layers[match.group(1)] = list(named.groups())
            else:
                layers[match.group(1)] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry)))
    return layers


def read_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def net_shapes(section, via_layers):
    """Give each net's wiring as a set of (layer, shape) pairs"""
    nets = {}
    for entry in section.split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        shapes = set()
        for routed in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[1:]:
            routed = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", routed)[0]
            routed = re.sub(r"\+ (?:SHAPE|MASK) \S+", " ", routed)
            for piece in re.split(r"\bNEW\b", routed):
                words = piece.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                point = None
                index = 1
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        end = words.index(")", index)
                        values = words[index + 1:end]
                        if point is None:
                            x, y = values[0], values[1]
                        else:
                            x = point[0] if values[0] == "*" else values[0]
                            y = point[1] if values[1] == "*" else values[1]
                        if point is not None and (x, y) != point:
                            shapes.add((layer, f"wire {point[0]} {point[1]} {x} {y}"))
                        point = (x, y)
                        index = end + 1
                    elif word == "RECT":
                        end = words.index(")", index)
                        shapes.add((layer, f"rect {point} {' '.join(words[index + 2:end])}"))
                        index = end + 1
                    elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE") or re.match(r"^\d+$", word):
                        index += 2 if word in ("MASK", "TAPERRULE", "STYLE") else 1
                    elif word == "VIRTUAL":
                        end = words.index(")", index)
                        point = tuple(words[index + 2:end][:2])
                        index = end + 1
                    else:
                        if word not in via_layers:
                            fail(f"net {name}: unknown via or word {word}")
                        for via_layer in via_layers[word]:
                            shapes.add((via_layer, f"via {word} {point[0]} {point[1]}"))
                        index += 1
        nets[name] = shapes
    return nets


def shape_box(shape):
    """Give the box of a wire's centre line, a via's point or a patch, in DEF units"""
    words = shape.replace("(", " ").replace(")", " ").replace("'", " ").replace(",", " ").split()
    if words[0] == "wire":
        x1, y1, x2, y2 = (int(value) for value in words[1:5])
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
    if words[0] == "via":
        x, y = int(words[2]), int(words[3])
        return x, y, x, y
    x, y = int(words[1]), int(words[2])
    dx1, dy1, dx2, dy2 = (int(value) for value in words[3:7])
    return x + dx1, y + dy1, x + dx2, y + dy2


def main():
    if len(sys.argv) < 5:
        fail("give the base DEF, the fixed DEF, the report and the LEF files")
    base_path, fixed_path, report_path = sys.argv[1:4]
    lef_files = sys.argv[4:]
    print(f"metal diff: {base_path} against {fixed_path}", flush=True)
    base_text = open(base_path).read()
    fixed_text = open(fixed_path).read()
    via_layers = read_via_layers(lef_files, base_text)
    via_layers.update(read_via_layers([], fixed_text))
    layers = []
    for path in lef_files[:1]:
        layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (ROUTING|CUT)", open(path).read(), re.M)
    if not layers:
        fail("no routing or cut layer in the technology LEF")
    layer_names = [name for name, kind in layers]

    changed_nets = {}
    changed_shapes = set()
    added = {name: 0 for name in layer_names}
    removed = {name: 0 for name in layer_names}
    for section in ("NETS", "SPECIALNETS"):
        base = net_shapes(read_section(base_text, section), via_layers)
        fixed = net_shapes(read_section(fixed_text, section), via_layers)
        print(f"metal diff: {section} {len(base)} nets in the base, {len(fixed)} in the fix", flush=True)
        for name in sorted(set(base) | set(fixed)):
            old = base.get(name, set())
            new = fixed.get(name, set())
            if old == new:
                continue
            changed_nets[name] = sorted({layer for layer, shape in old ^ new})
            changed_shapes.update(old ^ new)
            for layer, shape in new - old:
                added[layer] = added.get(layer, 0) + 1
            for layer, shape in old - new:
                removed[layer] = removed.get(layer, 0) + 1

    with open(report_path, "w") as report:
        report.write(f"# Routing changed from {base_path} to {fixed_path}, written by scripts/metal_diff.py\n")
        report.write(f"nets rerouted {len(changed_nets)}\n")
        for name in layer_names + sorted(set(added) - set(layer_names)):
            nets = sum(1 for layers_of in changed_nets.values() if name in layers_of)
            state = "changed" if added.get(name, 0) or removed.get(name, 0) else "unchanged"
            report.write(f"layer {name} {state} nets {nets} shapes added {added.get(name, 0)} removed {removed.get(name, 0)}\n")
        for name, layers_of in changed_nets.items():
            report.write(f"net {name} {' '.join(layers_of)}\n")
        for layer, shape in sorted(changed_shapes):
            report.write(f"box {layer} {' '.join(str(value) for value in shape_box(shape))}\n")
    unchanged = [name for name in layer_names if not added.get(name) and not removed.get(name)]
    print(f"metal diff: {len(changed_nets)} nets rerouted, unchanged layers {' '.join(unchanged)}", flush=True)


main()
