# Hold buffers by endpoint
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

BUFFER = re.compile(r"^(BUF|HB)")
SINGLE_INPUT = re.compile(r"^(BUF|HB|INV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_PINS = {"SI": "scan shift", "SE": "scan enable"}
TRACE_LIMIT = 5000


def log(message):
    print(f"hold buffers: {message}", flush=True)


def fail(message):
    sys.exit(f"hold buffers: {message}")


# Read the masters' classes and pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro, pin = None, None
        try:
            lines = open(path).readlines()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                masters[macro] = {"class": "", "pins": {}}
            elif macro and not pin and words[0] == "CLASS":
                masters[macro]["class"] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro, pin = None, None
    if not masters:
        fail("no MACRO in the LEFs")
    log(f"read {len(masters)} masters from {len(paths)} LEFs")
    return masters


# Read components, ports and nets
def read_def(path):
    design, components, ports, nets = None, {}, {}, {}
    section, statement, declared, ended = None, "", {}, set()
    connection = re.compile(r"\( (\S+) (\S+) \)")
    try:
        source = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with source:
        for line in source:
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section, statement = line.split()[0], ""
                    declared[section] = int(line.split()[1])
                continue
            if line.startswith("END "):
                ended.add(section)
                section = None
                continue
            text = line.strip()
            if text.startswith("- "):
                statement = text
            elif statement:
                statement += " " + text
            else:
                continue

            # Keep a net's connections, which stand before its first property
            if section == "NETS" and (" + " in statement or statement.endswith(";")):
                name = statement.split()[1].replace("\\", "")
                head = statement.split(" + ")[0]
                nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connection.findall(head)]
                statement = ""
            elif statement.endswith(";"):
                words = statement.split()
                if section == "COMPONENTS":
                    components[words[1].replace("\\", "")] = words[2]
                elif section == "PINS":
                    found = re.search(r"\+ DIRECTION (\w+)", statement)
                    if not found:
                        fail(f"{path}: port {words[1]} has no direction")
                    ports[words[1].replace("\\", "")] = found.group(1)
                statement = ""
    if design is None or not components or not nets:
        fail(f"{path} has no DESIGN, COMPONENTS or NETS")

    # Check the section counts
    found = {"COMPONENTS": len(components), "PINS": len(ports), "NETS": len(nets)}
    for name, count in declared.items():
        if name not in ended or found[name] != count:
            fail(f"{path}: {name} declares {count:,} and holds {found[name]:,}{'' if name in ended else ', with no END'}")
    log(f"read {path}: {design}, {len(components):,} components, {len(ports)} ports, {len(nets):,} nets")
    return design, components, ports, nets


class Netlist:
    def __init__(self, design, components, ports, nets, masters):
        self.design = design
        self.components = components
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        missing = Counter()
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = "OUTPUT" if ports.get(pin) == "INPUT" else "INPUT"
                else:
                    direction = masters.get(components.get(inst), {}).get("pins", {}).get(pin)
                    if direction is None:
                        missing[components.get(inst, inst)] += 1
                        continue
                self.net_of[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
        if missing:
            fail(f"no LEF gives the pins of {', '.join(sorted(missing))}")

    def master(self, inst):
        return self.components.get(inst, "")

    def pins(self, inst, direction):
        pins = self.masters[self.master(inst)]["pins"]
        return [pin for pin in pins if pins[pin] == direction and (inst, pin) in self.net_of]

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        master = self.master(inst)
        if self.masters[master]["class"] == "BLOCK":
            return "block"
        if SEQUENTIAL.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "clock gate"
        return "logic"

    def driver_of(self, inst, pin):
        return self.driver.get(self.net_of.get((inst, pin)))


# Name an instance's unit
def unit_of(inst, design):
    parts = [re.sub(r"\[\d+\]$", "", part) for part in inst.split(".")[:-1]]
    if not parts:
        return design
    if len(parts) > 1 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def pin_family(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Find a clock pin's port
def clock_root(netlist, inst, pin):
    for _ in range(200):
        driver = netlist.driver_of(inst, pin)
        if driver is None:
            return "none"
        inst, pin = driver
        if inst == "PIN":
            return pin
        inputs = netlist.pins(inst, "INPUT")
        pin = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        if pin is None:
            return "logic"
    return "none"


def clock_pin(netlist, inst):
    return "CLK" if netlist.kind(inst) != "block" else next(
        (pin for pin in netlist.pins(inst, "INPUT") if pin.lower() in ("clk", "clock")), "clk")


# Class an endpoint
def endpoint_class(netlist, inst, pin):
    kind = netlist.kind(inst)
    if kind == "port":
        return f"output port {pin_family(pin)}", "-"
    clock = clock_root(netlist, inst, clock_pin(netlist, inst))
    if kind == "block":
        return f"{netlist.master(inst)} {pin_family(pin)}", clock
    if kind == "clock gate":
        return f"{unit_of(inst, netlist.design)} clock gate {pin}", clock
    return f"{unit_of(inst, netlist.design)} {SCAN_PINS.get(pin, 'functional')}", clock


# Trace forward to the endpoints
def endpoints(netlist, inst):
    found, frontier, visited = set(), [inst], {inst}
    while frontier:
        current = frontier.pop()
        if len(visited) > TRACE_LIMIT:
            return None
        for out_pin in netlist.pins(current, "OUTPUT"):
            for load, load_pin in netlist.loads.get(netlist.net_of[(current, out_pin)], []):
                if load == "PIN" or netlist.kind(load) != "logic":
                    found.add((load, load_pin))
                elif load not in visited:
                    visited.add(load)
                    frontier.append(load)
    return found


# Trace back to the launches
def launches(netlist, inst):
    found, frontier, visited = Counter(), [inst], {inst}
    while frontier:
        current = frontier.pop()
        if len(visited) > TRACE_LIMIT:
            return None
        for in_pin in netlist.pins(current, "INPUT"):
            driver = netlist.driver_of(current, in_pin)
            if driver is None:
                continue
            source, pin = driver
            kind = netlist.kind(source)
            if kind == "port":
                found[f"input port {pin_family(pin)}"] += 1
            elif kind == "flop":
                clock = clock_root(netlist, source, "CLK")
                found[f"{unit_of(source, netlist.design)} register ({clock})"] += 1
            elif kind == "block":
                found[f"{netlist.master(source)} {pin_family(pin)}"] += 1
            elif kind == "logic" and source not in visited and netlist.pins(source, "INPUT"):
                visited.add(source)
                frontier.append(source)
    return found


# Find a scan hop's source register
def scan_source(netlist, inst):
    pin = "SI"
    for _ in range(200):
        driver = netlist.driver_of(inst, pin)
        if driver is None or driver[0] == "PIN":
            return None
        inst = driver[0]
        if netlist.kind(inst) == "flop":
            return inst
        inputs = netlist.pins(inst, "INPUT")
        if netlist.kind(inst) != "logic" or len(inputs) != 1:
            return None
        pin = inputs[0]
    return None


# Find a register's clock gate
def clock_gate_of(netlist, inst):
    pin = "CLK"
    for _ in range(200):
        driver = netlist.driver_of(inst, pin)
        if driver is None or driver[0] == "PIN":
            return None
        inst = driver[0]
        if netlist.kind(inst) == "clock gate":
            return inst
        inputs = netlist.pins(inst, "INPUT")
        if len(inputs) != 1:
            return None
        pin = inputs[0]
    return None


# Compare two registers' clocks
def clock_relation(netlist, launch, capture):
    if netlist.net_of.get((launch, "CLK")) == netlist.net_of.get((capture, "CLK")):
        return "one clock net"
    gates = (clock_gate_of(netlist, launch), clock_gate_of(netlist, capture))
    if gates[0] == gates[1]:
        return "one clock gate" if gates[0] else "ungated"
    return "other clock gates"


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed level by the endpoints that they serve.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", default=r"hold\d+", help="name of a hold buffer, as a regular expression")
    parser.add_argument("--out", help="CSV file with one row for each hold buffer")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design, components, ports, nets = read_def(args.def_path)
    netlist = Netlist(design, components, ports, nets, masters)

    # Collect the hold buffers
    pattern = re.compile(args.pattern)
    holds = sorted(inst for inst in components if pattern.fullmatch(inst))
    if not holds:
        fail(f"no instance of {design} is named {args.pattern}")
    kinds = Counter(components[inst] for inst in holds)
    strange = sorted(master for master in kinds if not BUFFER.match(master))
    if strange:
        fail(f"instances named as hold buffers are {', '.join(strange)}")
    standard = sum(1 for inst, master in components.items()
                   if masters.get(master, {}).get("class") == "CORE" and not PHYSICAL.match(master))
    log(f"{design}: {len(holds):,} hold buffers ({', '.join(f'{n:,} {m}' for m, n in kinds.most_common())}), "
        f"{100.0 * len(holds) / standard:.1f}% of {standard:,} placed standard cells")

    # Class each hold buffer
    hold_set = set(holds)
    rows = []
    for number, inst in enumerate(holds, 1):
        reached = endpoints(netlist, inst)
        if reached is None:
            fail(f"{inst}: no register, port or block pin within {TRACE_LIMIT} cells")
        if not reached:
            fail(f"{inst}: its output reaches no register, port or block pin")
        classes = Counter(endpoint_class(netlist, load, pin) for load, pin in reached)
        group, clock = min(classes, key=lambda key: (-classes[key], key))
        if len(classes) > 1:
            group += " and others"

        # Name the chain's launch
        # A register on the other clock is named first, since a crossing is the usual hold hazard.
        head = inst
        while True:
            driver = netlist.driver_of(head, netlist.pins(head, "INPUT")[0])
            if driver is None or driver[0] not in hold_set:
                break
            head = driver[0]
        starts = launches(netlist, head)
        if starts is None:
            fail(f"{head}: no register or port within {TRACE_LIMIT} cells before it")
        crossing = [name for name in starts if name.endswith(")") and not name.endswith(f"({clock})")]
        start = min(crossing or starts or ["constant"], key=lambda name: (-starts[name], name))

        # Compare the clocks of a scan hop
        relation = "-"
        capture = next((load for load, pin in sorted(reached) if pin == "SI"), None)
        if capture:
            launch = scan_source(netlist, capture)
            relation = clock_relation(netlist, launch, capture) if launch else "-"
        example = min(reached)
        rows.append({"buffer": inst, "group": group, "clock": clock, "launched_by": start, "chain_head": head,
                     "example_endpoint": f"{example[0]}/{example[1]}", "endpoints": len(reached), "scan_clocks": relation})
        if number % 1000 == 0:
            log(f"{number:,} of {len(holds):,} traced")
    if args.out:
        with open(args.out, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        log(f"wrote {args.out}")

    # Count all scan hops
    hops = Counter()
    buffered = Counter(row["scan_clocks"] for row in rows if row["chain_head"] == row["buffer"] and row["scan_clocks"] != "-")
    for inst in components:
        if netlist.kind(inst) == "flop" and (inst, "SI") in netlist.net_of:
            launch = scan_source(netlist, inst)
            if launch:
                hops[clock_relation(netlist, launch, inst)] += 1
    phrases = {"one clock net": "on one clock net", "one clock gate": "below one clock gate",
               "ungated": "on different ungated clock nets", "other clock gates": "below different clock gates"}
    for relation, count in hops.most_common():
        log(f"{design}: {count:,} scan hops between registers {phrases[relation]}, {buffered[relation]:,} with hold buffers")

    # Print the groups
    groups = defaultdict(list)
    for row in rows:
        groups[(row["group"], row["clock"])].append(row)
    chains = sum(1 for row in rows if row["buffer"] == row["chain_head"])
    log(f"{design}: {chains:,} chains of hold buffers")
    print(f"{'count':>6} {'share':>6}  {'clock':9} {'endpoints':45} {'launched by (most common)':64} example endpoint")
    for (group, clock), members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        starts = "; ".join(f"{name} {count}" for name, count in Counter(row["launched_by"] for row in members).most_common(2))
        print(f"{len(members):6d} {100.0 * len(members) / len(rows):5.1f}%  {clock:9} {group:45} {starts:64} "
              f"{members[0]['example_endpoint']}")
    log(f"{design}: {len(rows):,} hold buffers in {len(groups)} groups")


main()
