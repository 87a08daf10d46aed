# Pin order of the stream ports

import argparse
import csv
import fnmatch
import re
import sys

GROUPS = [
    ("dfe_in", "DFE input stream", "the DFE"),
    ("dfe_out", "DFE output stream", "the DFE"),
    ("l1_in", "L1 fabric input", "the L1 fabric"),
    ("l1_out", "L1 fabric output", "the L1 fabric"),
]


def read_pins(path):
    """Die area in database units, units per micron and every placed pin of the DEF."""
    die, scale, pins = None, None, {}
    with open(path) as source:
        in_pins, statement = False, ""
        for line in source:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    pin = parse_pin(statement)
                    if pin:
                        pins[pin["name"]] = pin
                    statement = ""
    if die is None or scale is None:
        raise SystemExit(f"pin order: {path} has no DIEAREA or UNITS")
    return die, scale, pins


def parse_pin(statement):
    """Name, layer, direction and the centre of the first placed shape of one PINS statement."""
    name = re.match(r"\s*-\s+(\S+)", statement)
    layer = re.search(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
    if not (name and layer and place):
        return None
    x0, y0, x1, y1 = (int(value) for value in layer.group(2, 3, 4, 5))
    dx, dy = (x0 + x1) / 2, (y0 + y1) / 2
    # Turn the shape's centre by the pin's orientation
    turned = {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
              "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[place.group(3)]
    return {
        "name": name.group(1).replace("\\", ""),
        "layer": layer.group(1),
        "direction": direction.group(1).lower() if direction else "",
        "x": int(place.group(1)) + turned[0],
        "y": int(place.group(2)) + turned[1],
    }


def edge_of(pin, die):
    """The die edge nearest to the pin, and its coordinate along that edge."""
    distances = {"south": pin["y"] - die[1], "north": die[3] - pin["y"], "west": pin["x"] - die[0], "east": die[2] - pin["x"]}
    edge = min(distances, key=distances.get)
    return edge, pin["x"] if edge in ("south", "north") else pin["y"]


def read_budgets(path):
    """Top functional budgets by port pattern: clock, latest and earliest time outside."""
    groups = []
    with open(path) as source:
        lines = [line for line in source if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if row["level"] != "top" or row["mode"] != "func" or row["direction"] not in ("input", "output"):
            continue
        patterns = row["ports"].split(" (")[0].split()
        groups.append((patterns, row["direction"], row["clock"], row["outside max"], row["outside min"]))
    return groups


def budget_of(pin, groups):
    for patterns, direction, clock, latest, earliest in groups:
        if direction == pin["direction"] and any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns):
            return clock, latest, earliest
    return None


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Writes the pin order of the DFE and L1 fabric ports from the top's DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of cgra_top")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--budgets", help="port budget table, to write the CSV")
    parser.add_argument("--csv", help="CSV file to write, with every port's clock and budget")
    parser.add_argument("--csv-name", help="name of the CSV file in the page, where it is written elsewhere")
    parser.add_argument("--generator", default="scripts/pin_order.py", help="name of this script in the page")
    parser.add_argument("--target", default="make pin-order", help="command that renews the page")
    args = parser.parse_args()

    print(f"pin order: reading {args.def_file}", flush=True)
    die, scale, pins = read_pins(args.def_file)
    print(f"pin order: {len(pins)} placed pins on a die of {(die[2] - die[0]) / scale:.3f} x {(die[3] - die[1]) / scale:.3f} um", flush=True)

    # Sort every pin on its edge, west to east along south and north, south to north along west and east
    on_edge = {}
    for pin in pins.values():
        edge, along = edge_of(pin, die)
        pin["edge"], pin["along"] = edge, along
        on_edge.setdefault(edge, []).append(pin)
    for edge, members in on_edge.items():
        members.sort(key=lambda pin: (pin["along"], pin["name"]))
        for index, pin in enumerate(members, 1):
            pin["slot"] = index

    lines = [
        "Pin order of the stream ports",
        "=============================",
        "",
        f"This page is generated by {args.generator} from the final DEF of",
        f"``cgra_top``. Run ``{args.target}`` to renew it after the top's pins move.",
        "",
        f"The die of ``cgra_top`` is {(die[2] - die[0]) / scale:.3f} um wide and {(die[3] - die[1]) / scale:.3f} um high,",
        "with its origin at the south-west corner. Coordinates are the centres",
        "of the pin shapes in um. Pins along the south and north edges are",
        "counted from west to east, and the slot is a pin's place among all",
        "signal pins of its edge, so that you can see which other pins lie",
        "between the members of a bus.",
        "",
    ]
    if args.csv:
        lines[-1:-1] = [
            "",
            "The same ports, each with its clock and its budget outside the die, are",
            f"listed in {args.csv_name or args.csv}, which is generated with this page.",
        ]
    missing = []
    records = []
    for prefix, title, owner in GROUPS:
        members = sorted((pin for pin in pins.values() if pin["name"].startswith(prefix + "_")), key=lambda pin: (pin["edge"], pin["along"]))
        if not members:
            missing.append(prefix)
            continue
        edges = sorted({pin["edge"] for pin in members})
        layers = sorted({pin["layer"] for pin in members})
        first, last = members[0], members[-1]
        span = (last["along"] - first["along"]) / scale
        lines += [title, "-" * len(title), ""]
        lines += [
            f"The {len(members)} ``{prefix}_*`` pins of {owner} lie on the {' and '.join(edges)} edge,",
            f"from slot {first['slot']} to slot {last['slot']} over {span:.3f} um, on {' and '.join(layers)}.",
            "",
        ]
        rows = []
        for order, pin in enumerate(members, 1):
            records.append((prefix, order, pin))
            rows.append([order, f"``{pin['name']}``", pin["direction"], pin["edge"], pin["slot"],
                         f"{pin['x'] / scale:.3f}", f"{pin['y'] / scale:.3f}", pin["layer"]])
        lines += table(rows, ["order", "pin", "direction", "edge", "slot", "x (um)", "y (um)", "layer"])
        lines.append("")
        print(f"pin order: {prefix}_* {len(members)} pins on {', '.join(edges)}, {', '.join(layers)}", flush=True)
    if missing:
        print(f"pin order: no pins for {', '.join(prefix + '_*' for prefix in missing)} in {args.def_file}", flush=True)
        return 1

    # Give every port its clock and budget, refusing a port that no budget covers
    if args.csv:
        if not args.budgets:
            print("pin order: --csv needs --budgets", flush=True)
            return 2
        groups = read_budgets(args.budgets)
        unbudgeted = [pin["name"] for _, _, pin in records if budget_of(pin, groups) is None]
        if unbudgeted:
            print(f"pin order: no budget in {args.budgets} for {', '.join(unbudgeted[:5])}", flush=True)
            return 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    print(f"pin order: wrote {args.out}", flush=True)

    # Write the machine-readable table
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            out.write(f"# generated by {args.generator} from the final DEF of cgra_top and {args.budgets}; run {args.target} to renew it\n")
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["name", "group", "direction", "edge", "order", "slot", "x (um)", "y (um)", "layer",
                             "clock", "budget max (ps)", "budget min (ps)"])
            for prefix, order, pin in records:
                clock, latest, earliest = budget_of(pin, groups)
                writer.writerow([pin["name"], prefix, pin["direction"], pin["edge"], order, pin["slot"],
                                 f"{pin['x'] / scale:.3f}", f"{pin['y'] / scale:.3f}", pin["layer"], clock, latest, earliest])
        print(f"pin order: wrote {args.csv}, {len(records)} ports", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
