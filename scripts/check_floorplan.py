# Row tile floorplan check

import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
BANK = "fakeram_256x64"
CONTEXT = "fakeram7_128x64"

# Plan targets, in nm where they are lengths
START_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
TILE_HEIGHT = 86400
ROW_HEIGHT = 270
FIN_PITCH = 27
M4_PITCH = 48
M4_OFFSET = 12
TILE_PITCH = 90720
EAST_OFFSET = 216
TOP_LAYER = 6
PIN_LAYER = "M4"
SUPPLY_LAYER = "M6"
CHAIN_SPREAD = 0.10

# Pin groups from south to north along the west edge
PIN_GROUPS = [
    ("link_in", r"link_in_"),
    ("clk", r"clk$"),
    ("rst_n", r"rst_n$"),
    ("load bus", r"ld_"),
    ("read-back", r"rb_"),
    ("scan_en", r"scan_en$"),
    ("test_mode", r"test_mode$"),
    ("scan_in", r"scan_in\b"),
    ("scan_out", r"scan_out\b"),
    ("link_out", r"link_out_"),
]

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


def settings_of(path):
    values = {}
    for name, value in re.findall(r"^set (\w+) (\S.*?)\s*$", open(path).read(), re.M):
        values[name.upper()] = value.strip("{}\"")
    return values


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found[1]) if found else 0


def highest_layer(text):
    return max(layer_number(name) for name in re.split(r"[-\s]+", text) if name)


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(one, other):
    return one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax()


def um(value):
    return f"{value / 1000:.3f} um"


def netlist_area(path, masters):
    total, missing = 0, set()
    text = open(path).read()
    for cell in re.findall(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?\\?[\w\[\]$./]+\s*\(", text, re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell in masters:
            total += masters[cell]
        else:
            missing.add(cell)
    return total, missing


def main():
    parser = argparse.ArgumentParser(description="Holds the placed row tile and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the tile")
    parser.add_argument("--settings", default="flow/cgra_row/settings.tcl", help="the tile flow's settings")
    parser.add_argument("--top-settings", default="flow/cgra_top/settings.tcl", help="the top flow's settings")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    args = parser.parse_args()
    for path in [args.def_file, args.settings, args.top_settings] + ([args.netlist] if args.netlist else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL  inputs: {path} is missing or empty")
            return 2

    # Read the kit and the placed tile
    print(f"floorplan check: {args.def_file}", flush=True)
    database = odb.dbDatabase.create()
    for lef in LEFS + [f"lef/{BANK}.lef", f"lef/{CONTEXT}.lef"]:
        odb.read_lef(database, f"{PLATFORM}/{lef}")
    odb.read_def(database.getTech(), args.def_file)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    if scale != 1000:
        print(f"FAIL  inputs: the DEF has {scale} units per micron, and the check counts in nm")
        return 2
    settings = settings_of(args.settings)
    top = settings_of(args.top_settings)
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()

    # Check the outline
    report("outline/origin", (die.xMin(), die.yMin()) == (0, 0), f"die starts at ({um(die.xMin())}, {um(die.yMin())})")
    report("outline/height", height == TILE_HEIGHT, f"die is {um(width)} x {um(height)}, planned height {um(TILE_HEIGHT)}")
    report("outline/rows", height % ROW_HEIGHT == 0 and height % M4_PITCH == 0,
           f"{height / ROW_HEIGHT:g} rows and {height / M4_PITCH:g} M4 pitches")
    report("outline/fins", height % FIN_PITCH == 0 and width % FIN_PITCH == 0, f"die on the {FIN_PITCH} nm fin grid")

    # Sort the instances
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    taps = [inst for inst in insts if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP") or inst.getMaster().getName().startswith("TAPCELL")]
    fills = [inst for inst in insts if inst.getMaster().getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or re.match(r"(FILLER|DECAP)", inst.getMaster().getName())]
    apart = {inst.getName() for inst in macros + taps + fills}
    cells = [inst for inst in insts if inst.getName() not in apart]
    macro_area = sum(area(rect(inst.getBBox())) for inst in macros)
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    # Count the core as the rows and the macros that cut them
    for inst in macros:
        box = inst.getBBox()
        core = odb.Rect(min(core.xMin(), box.xMin()), min(core.yMin(), box.yMin()), max(core.xMax(), box.xMax()), max(core.yMax(), box.yMax()))
    core_area = area(core)

    # Check the utilization
    setting = float(settings.get("CORE_UTILIZATION", "nan"))
    report("utilization/setting", setting == START_UTILIZATION, f"flow sets CORE_UTILIZATION {setting:g}, planned {START_UTILIZATION:g}")
    if args.netlist:
        masters = {master.getName(): master.getWidth() * master.getHeight() for library in database.getLibs() for master in library.getMasters()}
        start_area, missing = netlist_area(args.netlist, masters)
        report("utilization/netlist", not missing, f"{len(missing)} cell kinds of the netlist have no LEF" + (f" ({', '.join(sorted(missing)[:5])})" if missing else ""))
        basis = "synthesized netlist"
    else:
        start_area = cell_area + macro_area
        basis = "placed cells, taps and fill aside"
    start = 100.0 * start_area / core_area
    report("utilization/start", abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{start:.1f}% of the core from the {basis}, planned {START_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}")
    placed = 100.0 * (cell_area + macro_area + sum(area(rect(inst.getBBox())) for inst in taps)) / core_area
    print(f"note  utilization/placed: {placed:.1f}% with taps, {len(cells)} cells and {len(macros)} macros", flush=True)

    # Check the macros
    banks = sorted((inst for inst in macros if inst.getMaster().getName() == BANK), key=lambda inst: inst.getBBox().yMin())
    contexts = [inst for inst in macros if inst.getMaster().getName() == CONTEXT]
    report("macros/count", len(banks) == 2 and len(contexts) == 1 and len(macros) == 3,
           f"{len(banks)} {BANK}, {len(contexts)} {CONTEXT}, {len(macros)} macros in all")
    for inst in macros:
        box = inst.getBBox()
        pins = [shape for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")
                for pin in iterm.getMTerm().getMPins() for shape in pin.getGeometry()]
        west = []
        for shape in pins:
            corner = odb.Point(shape.xMin(), shape.yMin())
            inst.getTransform().apply(corner)
            other = odb.Point(shape.xMax(), shape.yMax())
            inst.getTransform().apply(other)
            west.append(min(corner.getX(), other.getX()) - box.xMin())
        report(f"macros/{inst.getName()}/pins", bool(west) and max(west) <= 200,
               f"{inst.getMaster().getName()} in {inst.getOrient()}, {len(west)} pin shapes, farthest {um(max(west, default=0))} from its west edge")
        inside = box.xMin() >= die.xMin() and box.yMin() >= die.yMin() and box.xMax() <= die.xMax() and box.yMax() <= die.yMax()
        report(f"macros/{inst.getName()}/inside", inside and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
               f"at ({um(box.xMin())}, {um(box.yMin())}), {inst.getPlacementStatus()}")
    if len(banks) == 2 and len(contexts) == 1:
        lower, upper = (bank.getBBox() for bank in banks)
        context = contexts[0].getBBox()
        report("macros/bank_column", lower.xMax() == die.xMax() and upper.xMax() == die.xMax() and lower.xMin() == upper.xMin() and lower.yMax() <= upper.yMin(),
               f"banks end at x {um(lower.xMax())} and {um(upper.xMax())}, die at {um(die.xMax())}, stacked {um(upper.yMin() - lower.yMax())} apart")
        channel = lower.xMin() - context.xMax()
        wanted = round(float(settings.get("BANK_PIN_CHANNEL", "0")) * 1000)
        report("macros/pin_escape", channel >= wanted > 0, f"{um(channel)} between the context memory and the bank pins, flow asks {um(wanted)}")
        middle = (context.yMin() + context.yMax()) / 2
        report("macros/context_height", abs(middle - height / 2) <= 2 * ROW_HEIGHT, f"context memory centred at y {um(middle)}, tile middle {um(height / 2)}")

    # Check the keep-outs, on cells only once they are legalized
    rows = list(block.getRows())
    sites = {(row.getOrigin()[1], row.getSite().getWidth(), row.getOrigin()[0]) for row in rows}
    row_heights = {origin_y for origin_y, _, _ in sites}
    site_width = min((width for _, width, _ in sites), default=1)
    row_x = min((origin_x for _, _, origin_x in sites), default=0)
    legal = all(cell.getLocation()[1] in row_heights and (cell.getLocation()[0] - row_x) % site_width == 0 for cell in cells + taps)
    print(f"note  keepout/legalized: {'cells on rows and sites' if legal else 'cells not yet legalized'}", flush=True)
    halo = round(float(settings.get("MACRO_HALO", "0")) * 1000)
    report("keepout/setting", halo > 0, f"macro halo {um(halo)}")
    for inst in macros:
        box = inst.getBBox()
        keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        covered = any(blockage.getInstance() is not None and blockage.getInstance().getName() == inst.getName()
                      and blockage.getBBox().xMin() <= keepout.xMin() + 1 and blockage.getBBox().yMin() <= max(keepout.yMin(), 0) + 1
                      and blockage.getBBox().xMax() >= min(keepout.xMax(), die.xMax()) - 1 and blockage.getBBox().yMax() >= min(keepout.yMax(), die.yMax()) - 1
                      for blockage in block.getBlockages())
        report(f"keepout/{inst.getName()}/blockage", covered, f"placement blockage over the macro and its {um(halo)} halo")
        inside = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(rect(cell.getBBox()), keepout)]
        text = f"{len(inside)} cells within {um(halo)} of it" + (f" ({', '.join(inside[:3])})" if inside else "")
        if legal:
            report(f"keepout/{inst.getName()}/cells", not inside, text)
        else:
            print(f"note  keepout/{inst.getName()}/cells: {text}, before legalization", flush=True)
    for one in macros:
        for other in macros:
            if one.getName() < other.getName() and overlaps(rect(one.getBBox()), rect(other.getBBox())):
                report(f"keepout/{one.getName()}+{other.getName()}", False, "macros overlap")

    # Check the pins
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    boxes = {}
    for bterm in signals:
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        boxes[bterm.getName()] = shapes
    unplaced = [name for name, shapes in boxes.items() if not shapes]
    report("pins/placed", not unplaced and bool(boxes), f"{len(boxes) - len(unplaced)} of {len(boxes)} signal pins placed")
    placed_pins = {name: shapes[0] for name, shapes in boxes.items() if shapes}
    off_edge = [name for name, shape in placed_pins.items() if shape.xMin() != die.xMin()]
    report("pins/west_edge", not off_edge, f"{len(off_edge)} pins off the west edge" + (f" ({', '.join(off_edge[:3])})" if off_edge else ""))
    wrong_layer = [name for name, shape in placed_pins.items() if shape.getTechLayer().getName() != PIN_LAYER]
    report("pins/layer", not wrong_layer and settings.get("PIN_LAYER") == PIN_LAYER,
           f"{len(wrong_layer)} pins off {PIN_LAYER}, flow sets {settings.get('PIN_LAYER')}")
    groups = {}
    ungrouped = []
    for name in placed_pins:
        index = next((number for number, (_, pattern) in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)
        if index is None:
            ungrouped.append(name)
        else:
            groups[name] = index
    report("pins/known", not ungrouped, f"{len(ungrouped)} pins in no planned group" + (f" ({', '.join(ungrouped[:3])})" if ungrouped else ""))
    by_height = sorted(groups, key=lambda name: (placed_pins[name].yMin() + placed_pins[name].yMax()))
    backward = [f"{name} below {earlier}" for earlier, name in zip(by_height, by_height[1:]) if groups[name] < groups[earlier]]
    order = []
    for name in by_height:
        label = PIN_GROUPS[groups[name]][0]
        if not order or order[-1] != label:
            order.append(label)
    shown = ", ".join(order[:12]) + (f" and {len(order) - 12} more runs" if len(order) > 12 else "")
    report("pins/order", not backward, f"south to north: {shown}" + (f"; {backward[0]}" if backward else ""))

    # Check the tracks in both orientations
    west_misses, east_misses = [], []
    for name, shape in placed_pins.items():
        middle = (shape.yMin() + shape.yMax()) // 2
        if (shape.yMin() + shape.yMax()) % 2 or (middle - M4_OFFSET) % M4_PITCH:
            west_misses.append(name)
        if (EAST_OFFSET + height - middle - M4_OFFSET) % M4_PITCH:
            east_misses.append(name)
    report("tracks/west_column", not west_misses, f"R0 and MY: {len(west_misses)} pins off the M4 tracks" + (f" ({', '.join(west_misses[:3])})" if west_misses else ""))
    report("tracks/east_column", not east_misses, f"MX with {um(EAST_OFFSET)} offset: {len(east_misses)} pins off the M4 tracks" + (f" ({', '.join(east_misses[:3])})" if east_misses else ""))
    pitch = round(float(top.get("TILE_PITCH", "nan")) * 1000) if top.get("TILE_PITCH") else None
    margin = round(float(top.get("CORE_MARGIN", "0")) * 1000)
    report("tracks/tile_pitch", pitch == TILE_PITCH and pitch % M4_PITCH == 0 and pitch % ROW_HEIGHT == 0,
           f"top tile pitch {um(pitch or 0)}, planned {um(TILE_PITCH)}, {(pitch or 0) / M4_PITCH:g} M4 pitches")
    report("tracks/fin_grid", all(value % FIN_PITCH == 0 for value in (TILE_PITCH, EAST_OFFSET, margin, height)),
           f"tile pitch, east offset {um(EAST_OFFSET)}, core margin {um(margin)} and height on the {FIN_PITCH} nm fin grid")
    report("tracks/top_origin", margin % M4_PITCH == 0, f"top core margin {um(margin)} keeps the tile origins on the top's M4 tracks")

    # Check the layers
    signal_top = highest_layer(settings.get("SIGNAL_LAYERS", ""))
    clock_top = highest_layer(settings.get("CLOCK_LAYERS", ""))
    report("layers/settings", 0 < signal_top <= TOP_LAYER and 0 < clock_top <= TOP_LAYER,
           f"signals up to M{signal_top}, clocks up to M{clock_top}, tile limit M{TOP_LAYER}")
    text = open(args.def_file).read()
    section = text[text.find("\nNETS "):text.find("\nEND NETS")] if "\nNETS " in text else ""
    high = sorted({layer for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", section) if layer_number(layer) > TOP_LAYER})
    report("layers/wires", not high, f"signal wires above M{TOP_LAYER}: {', '.join(high) or 'none'}")
    supply_layers = sorted({shape.getTechLayer().getName() for bterm in supplies for pin in bterm.getBPins() for shape in pin.getBoxes()})
    report("layers/supply_pins", supply_layers == [SUPPLY_LAYER] and settings.get("SUPPLY_PIN_LAYER") == SUPPLY_LAYER,
           f"VDD and VSS pins on {', '.join(supply_layers) or 'nothing'}, flow sets {settings.get('SUPPLY_PIN_LAYER')}")

    # Check the scan flops
    flops = [inst for inst in cells if re.match(r"(S?DF|ASYNC_DFF)", inst.getMaster().getName())]
    # Spare flops stay off the chains by design, and the targets check holds them there
    spare_prefix = settings.get("SPARE_PREFIX", "")
    spares = [inst for inst in flops if spare_prefix and inst.getName().startswith(spare_prefix)]
    flops = [inst for inst in flops if inst not in spares]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    report("scan/flops", bool(scan) and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan" + (f" ({', '.join(plain[:3])})" if plain else "")
           + f", {len(spares)} spare flops left out")

    # Trace stitched chains through buffers and inverters
    def hop(net):
        """The next scan flop, 'end' at a scan output, or None."""
        waiting, seen = [(net, 0)], set()
        while waiting:
            net, depth = waiting.pop(0)
            if net is None or net.getName() in seen or depth > 6:
                continue
            seen.add(net.getName())
            if any(re.match(r"scan_out\[", bterm.getName()) for bterm in net.getBTerms()):
                return "end"
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                    return iterm.getInst()
            for iterm in net.getITerms():
                if re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()) and iterm.isInputSignal():
                    waiting += [(out.getNet(), depth + 1) for out in iterm.getInst().getITerms() if out.isOutputSignal()]
        return None

    lengths, ended = [], 0
    for bterm in sorted((bterm for bterm in signals if re.match(r"scan_in\[", bterm.getName())), key=lambda bterm: bterm.getName()):
        count, flop, visited = 0, hop(bterm.getNet()), set()
        while flop not in (None, "end") and flop.getName() not in visited:
            visited.add(flop.getName())
            count += 1
            flop = hop(next((out.getNet() for out in flop.getITerms() if out.getMTerm().getName() in ("QN", "Q")), None))
        ended += flop == "end"
        lengths.append(count)
    if not any(lengths):
        print(f"note  scan/chains: not stitched in this database, {len(lengths)} scan inputs", flush=True)
    else:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report("scan/chains", len(lengths) == 4 and ended == 4 and min(lengths) > 0 and spread <= CHAIN_SPREAD and sum(lengths) == len(scan),
               f"chain lengths {lengths}, {ended} reach scan_out, {sum(lengths)} of {len(scan)} scan flops, spread {100 * spread:.0f}%")

    print(f"floorplan check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
