# Deliberate damage to a built file
import argparse
import re
import sys


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


def stop(message):
    print(f"damage: {message}", flush=True)
    sys.exit(1)


def def_section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        stop(f"no {name} section")
    return start.start(), end.end()


# Move one pin of a DEF by a distance in database units
def move_pin(args):
    text = read(args.file)
    low, high = def_section(text, "PINS")
    pattern = re.compile(rf"(- {re.escape(args.name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pattern.search(text, low, high)
    if not match:
        stop(f"no placed pin {args.name} in {args.file}")
    x = int(match.group(2)) + args.dx
    y = int(match.group(3)) + args.dy
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]
    write(args.file, text)
    print(f"damage: pin {args.name} of {args.file} moved by ({args.dx}, {args.dy}) units", flush=True)


# Swap the places of two pins of a DEF
def swap_pins(args):
    text = read(args.file)
    low, high = def_section(text, "PINS")
    places = []
    for name in (args.first, args.second):
        pattern = re.compile(rf"- {re.escape(name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \w+)", re.S)
        match = pattern.search(text, low, high)
        if not match:
            stop(f"no placed pin {name} in {args.file}")
        places.append(match)
    first, second = places
    if first.start() > second.start():
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    write(args.file, text)
    print(f"damage: pins {args.first} and {args.second} of {args.file} swapped", flush=True)


# Move one component of a DEF by a distance in database units
def move_component(args):
    text = read(args.file)
    low, high = def_section(text, "COMPONENTS")
    pattern = re.compile(rf"(- {re.escape(args.name)} \S+ [^;]*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pattern.search(text, low, high)
    if not match:
        stop(f"no placed component {args.name} in {args.file}")
    x = int(match.group(2)) + args.dx
    y = int(match.group(3)) + args.dy
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]
    write(args.file, text)
    print(f"damage: component {args.name} of {args.file} moved by ({args.dx}, {args.dy}) units", flush=True)


# Widen the die of a DEF by distances in database units
def resize_die(args):
    text = read(args.file)
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        stop(f"no DIEAREA in {args.file}")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    text = text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1 + args.dx} {y1 + args.dy} ) ;" + text[match.end():]
    write(args.file, text)
    print(f"damage: die of {args.file} widened by ({args.dx}, {args.dy}) units", flush=True)


# Put the first routed segment on one layer of a DEF's signal nets on another layer
def relayer(args):
    text = read(args.file)
    low, high = def_section(text, "NETS")
    match = re.compile(rf"(\+ ROUTED|NEW) {re.escape(args.old)} ").search(text, low, high)
    if not match:
        stop(f"no signal wire on {args.old} in {args.file}")
    text = text[:match.start()] + f"{match.group(1)} {args.new} " + text[match.end():]
    write(args.file, text)
    print(f"damage: one signal wire of {args.file} moved from {args.old} to {args.new}", flush=True)


# Give every cell of one threshold flavour another in a DEF
def reflavour(args):
    text = read(args.file)
    low, high = def_section(text, "COMPONENTS")
    section, count = re.subn(rf"(_ASAP7_75t_){args.old} ", rf"\g<1>{args.new} ", text[low:high])
    if count == 0:
        stop(f"no {args.old} cells in {args.file}")
    write(args.file, text[:low] + section + text[high:])
    print(f"damage: {count} cells of {args.file} changed from {args.old} to {args.new}", flush=True)


# Move the first shape of one pin of a LEF abstract
def move_lef_pin(args):
    text = read(args.file)
    pin = re.search(rf"^\s*PIN {re.escape(args.name)}\s*$(.*?)^\s*END {re.escape(args.name)}\s*$", text, re.S | re.M)
    if not pin:
        stop(f"no pin {args.name} in {args.file}")
    rect = re.compile(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)").search(text, pin.start(1), pin.end(1))
    if not rect:
        stop(f"pin {args.name} of {args.file} has no shape")
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = f"RECT {x0:.3f} {y0 + args.dy:.3f} {x1:.3f} {y1 + args.dy:.3f}"
    text = text[:rect.start()] + moved + text[rect.end():]
    write(args.file, text)
    print(f"damage: pin {args.name} of {args.file} moved by {args.dy} um", flush=True)


# Tie the scan input of the first scan flop of a netlist low, which cuts its chain
def cut_scan(args):
    text = read(args.file)
    match = re.compile(r"\.SI\(([^()]+)\)").search(text)
    if not match:
        stop(f"no scan input in {args.file}")
    text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
    write(args.file, text)
    print(f"damage: scan input on {match.group(1)} of {args.file} tied low", flush=True)


# Remove one instance of a module from a netlist
def drop_instance(args):
    text = read(args.file)
    match = re.compile(rf"^\s*{re.escape(args.module)}\s+\S+\s*\(.*?\);\s*$", re.S | re.M).search(text)
    if not match:
        stop(f"no instance of {args.module} in {args.file}")
    text = text[:match.start()] + text[match.end():]
    write(args.file, text)
    print(f"damage: one {args.module} instance removed from {args.file}", flush=True)


# Scale the resistances of one net of a SPEF file, or every capacitance of it
def scale_spef(args):
    text = read(args.file)
    if args.pin:
        # Find the net by a pin that it reaches, since net names change from layout to layout
        names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*PORTS")], re.M))
        index = {re.sub(r"\\(.)", r"\1", name): key for key, name in names.items()}
        instance, _, pin = args.pin.rpartition("/")
        if instance not in index:
            stop(f"no instance {instance} in {args.file}")
        connection = re.search(rf"^\*I {re.escape(index[instance])}:{re.escape(pin)} ", text, re.M)
        if not connection:
            stop(f"no net reaches pin {args.pin} in {args.file}")
        start = text.rfind("\n*D_NET ", 0, connection.start()) + 1
        args.net = text[start:].split()[1]
        print(f"damage: pin {args.pin} is on net {names.get(args.net, args.net)}", flush=True)
    if args.net:
        names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*PORTS")], re.M))
        index = {name: key for key, name in names.items()}
        key = index.get(args.net, args.net)
        start = re.search(rf"^\*D_NET {re.escape(key)} ", text, re.M)
        if not start:
            stop(f"no net {args.net} in {args.file}")
        end = text.index("*END", start.end())
        body = text[start.start():end]
        resistances = body.find("*RES")
        if resistances < 0:
            stop(f"net {args.net} of {args.file} has no resistances")
        head, tail = body[:resistances], body[resistances:]
        tail, count = re.subn(r"^(\d+ \S+ \S+ )([\d.eE+-]+)$",
                              lambda match: f"{match.group(1)}{float(match.group(2)) * args.factor:g}", tail, flags=re.M)
        text = text[:start.start()] + head + tail + text[end:]
        print(f"damage: {count} resistances of net {args.net} in {args.file} scaled by {args.factor}", flush=True)
    else:
        parts = re.split(r"^(\*CAP|\*RES|\*END)$", text, flags=re.M)
        count = 0
        for number in range(1, len(parts) - 1, 2):
            if parts[number] == "*CAP":
                parts[number + 1], found = re.subn(
                    r"^(\d+ (?:\S+ ){1,2})([\d.eE+-]+)$",
                    lambda match: f"{match.group(1)}{float(match.group(2)) * args.factor:g}", parts[number + 1], flags=re.M)
                count += found
        if count == 0:
            stop(f"no capacitances in {args.file}")
        text = "".join(parts)
        print(f"damage: {count} capacitances of {args.file} scaled by {args.factor}", flush=True)
    write(args.file, text)


# Write the slow view of a block over its fast one, under the fast view's library name
def slow_view(args):
    text = read(args.slow)
    slow_name = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    fast_name = re.search(r"^library\s*\(\s*(\S+?)\s*\)", read(args.fast), re.M)
    if not slow_name or not fast_name:
        stop(f"no library name in {args.slow} or {args.fast}")
    text = text.replace(slow_name.group(1), fast_name.group(1))
    write(args.fast, text)
    print(f"damage: {args.fast} now holds the arcs of {args.slow}", flush=True)


# Move one placement of a cell in a GDS file
def move_gds_instance(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.file)
    child = layout.cell(args.cell)
    if child is None:
        stop(f"no cell {args.cell} in {args.file}")
    for parent in layout.each_cell():
        for instance in parent.each_inst():
            if instance.cell_index == child.cell_index():
                instance.transform(db.Trans(0, False, int(round(args.dx / layout.dbu)), 0))
                layout.write(args.file)
                print(f"damage: one placement of {args.cell} in {args.file} moved by {args.dx} um", flush=True)
                return
    stop(f"{args.cell} is not placed in {args.file}")


# Delete every cell of one kind in one spare group from a DEF, with its net connections
def drop_spares(args):
    text = read(args.file)
    low, high = def_section(text, "COMPONENTS")
    section = text[low:high]
    pattern = re.compile(rf"^\s*- ((?:{args.group})_(?:{args.kind})_\d+) \S+ [^;]*;\n", re.M)
    names = pattern.findall(section)
    if not names:
        stop(f"no {args.kind} cell of {args.group} in {args.file}")
    section = pattern.sub("", section)
    count = int(re.match(r"COMPONENTS (\d+) ;", section).group(1))
    section = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - len(names)} ;", section, count=1)
    text = text[:low] + section + text[high:]
    pins = 0
    for name in ("SPECIALNETS", "NETS"):
        low, high = def_section(text, name)
        section, found = re.subn(rf" ?\( (?:{'|'.join(re.escape(cell) for cell in names)}) \S+ \)", "", text[low:high])
        text = text[:low] + section + text[high:]
        pins += found
    write(args.file, text)
    print(f"damage: {len(names)} cells ({', '.join(names)}) and {pins} of their pins removed from {args.file}", flush=True)


# Move one pin of a spare cell onto the net of the first scan input, or other pin, outside the spares
def join_scan(args):
    text = read(args.file)
    low, high = def_section(text, "NETS")
    section, moved = re.subn(rf" ?\( {re.escape(args.cell)} {re.escape(args.pin)} \)", "", text[low:high])
    text = text[:low] + section + text[high:]
    low, high = def_section(text, "NETS")
    prefix = re.match(r"\D+", args.cell).group(0)
    for match in re.compile(rf"\( (\S+) {re.escape(args.onto)} \)").finditer(text, low, high):
        if not match.group(1).startswith(prefix):
            break
    else:
        stop(f"no {args.onto} pin outside the spares in {args.file}")
    text = text[:match.end()] + f" ( {args.cell} {args.pin} )" + text[match.end():]
    write(args.file, text)
    print(f"damage: {args.cell} {args.pin} of {args.file} taken off {moved} net and joined to the net of {match.group(1)} {args.onto}", flush=True)


parser = argparse.ArgumentParser(description="Damages one built file for a planted fault.")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("move-pin")
command.add_argument("file")
command.add_argument("name")
command.add_argument("dx", type=int)
command.add_argument("dy", type=int)
command.set_defaults(run=move_pin)
command = commands.add_parser("swap-pins")
command.add_argument("file")
command.add_argument("first")
command.add_argument("second")
command.set_defaults(run=swap_pins)
command = commands.add_parser("move-component")
command.add_argument("file")
command.add_argument("name")
command.add_argument("dx", type=int)
command.add_argument("dy", type=int)
command.set_defaults(run=move_component)
command = commands.add_parser("resize-die")
command.add_argument("file")
command.add_argument("dx", type=int)
command.add_argument("dy", type=int)
command.set_defaults(run=resize_die)
command = commands.add_parser("relayer")
command.add_argument("file")
command.add_argument("old")
command.add_argument("new")
command.set_defaults(run=relayer)
command = commands.add_parser("reflavour")
command.add_argument("file")
command.add_argument("old")
command.add_argument("new")
command.set_defaults(run=reflavour)
command = commands.add_parser("move-lef-pin")
command.add_argument("file")
command.add_argument("name")
command.add_argument("dy", type=float)
command.set_defaults(run=move_lef_pin)
command = commands.add_parser("cut-scan")
command.add_argument("file")
command.set_defaults(run=cut_scan)
command = commands.add_parser("drop-instance")
command.add_argument("file")
command.add_argument("module")
command.set_defaults(run=drop_instance)
command = commands.add_parser("scale-spef")
command.add_argument("file")
command.add_argument("factor", type=float)
command.add_argument("--net")
command.add_argument("--pin", help="INSTANCE/PIN: the net that reaches this pin")
command.set_defaults(run=scale_spef)
command = commands.add_parser("slow-view")
command.add_argument("slow")
command.add_argument("fast")
command.set_defaults(run=slow_view)
command = commands.add_parser("move-gds-instance")
command.add_argument("file")
command.add_argument("cell")
command.add_argument("dx", type=float)
command.set_defaults(run=move_gds_instance)
command = commands.add_parser("drop-spares")
command.add_argument("file")
command.add_argument("group", help="a group name, or a pattern that matches several")
command.add_argument("kind", help="a kind, or a pattern that matches several")
command.set_defaults(run=drop_spares)
command = commands.add_parser("join-scan")
command.add_argument("file")
command.add_argument("cell")
command.add_argument("pin")
command.add_argument("--onto", default="SI", help="the pin whose net the spare's pin joins, SI unless given")
command.set_defaults(run=join_scan)
arguments = parser.parse_args()
arguments.run(arguments)
