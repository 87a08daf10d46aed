#!/usr/bin/env python3
"""Spare kind mapping of a fix, cluster by cluster"""
import math
import os
import re
import subprocess
import sys

source_file, places_file, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
link_um = 12.0
first_radius_um = 12.0
radius_step_um = 6.0
rounds = 8


def log(text):
    print(f"spare synthesis: {text}", flush=True)


# Read the fix: ports and assigns
text = open(source_file).read()
inputs = re.findall(r"^\s*input (\S+);", text, re.M)
outputs = re.findall(r"^\s*output (\S+);", text, re.M)
assigns = dict(re.findall(r"^\s*assign (\S+) = (.*);$", text, re.M))
uses = {target: set(re.findall(r"\b(base_\d+|state_n_\d+|gate_\d+)\b", expression))
        for target, expression in assigns.items()}

# Read the places of inputs, endpoints and free spares
input_place = {}
output_place = {}
output_slack = {}
spares = []
for line in open(places_file):
    words = line.split()
    if words[0] == "input":
        input_place[words[1]] = (float(words[2]), float(words[3]))
    elif words[0] == "output":
        output_place[words[1]] = (float(words[2]), float(words[3]))
        output_slack[words[1]] = float(words[4])
    elif words[0] == "spare":
        spares.append((words[1], words[2], float(words[3]), float(words[4])))


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Give each signal a place: an endpoint's pin, else the mean of its inputs' places
place_memo = {}


def place_of(signal):
    if signal in place_memo:
        return place_memo[signal]
    if signal in output_place:
        result = output_place[signal]
    elif signal in input_place:
        result = input_place[signal]
    else:
        points = [place_of(used) for used in uses.get(signal, ()) if place_of(used) is not None]
        result = mean(points) if points else None
    place_memo[signal] = result
    return result


# Cluster the outputs by single linkage over their places
placed_outputs = [name for name in outputs if place_of(name) is not None]
cluster_of = {name: index for index, name in enumerate(placed_outputs)}
changed = True
while changed:
    changed = False
    for first in placed_outputs:
        for second in placed_outputs:
            a, b = place_of(first), place_of(second)
            if cluster_of[first] != cluster_of[second] and abs(a[0] - b[0]) + abs(a[1] - b[1]) <= link_um:
                low, high = sorted((cluster_of[first], cluster_of[second]))
                for name in cluster_of:
                    if cluster_of[name] == high:
                        cluster_of[name] = low
                changed = True
for name in outputs:
    cluster_of.setdefault(name, min(cluster_of.values(), default=0))
clusters = sorted(set(cluster_of.values()), key=lambda c: -sum(1 for v in cluster_of.values() if v == c))
log(f"{len(outputs)} outputs in {len(clusters)} clusters")

# Give each gate the cluster of its first user, outputs of the largest clusters first
owner = dict(cluster_of)
for cluster in clusters:
    stack = [name for name in outputs if cluster_of[name] == cluster]
    while stack:
        signal = stack.pop()
        for used in uses.get(signal, ()):
            if used.startswith("gate_") and used not in owner:
                owner[used] = cluster
                stack.append(used)

# Give each cluster its centre, and each free spare the nearest centre
centre = {}
for cluster in clusters:
    points = [place_of(name) for name in owner if owner[name] == cluster and place_of(name) is not None]
    centre[cluster] = mean(points)
spare_owner = {}
for name, master, x, y in spares:
    spare_owner[name] = min(clusters, key=lambda c: abs(centre[c][0] - x) + abs(centre[c][1] - y))


# Split each cluster into units: its shared gates first, then each output with its own cone,
# the output with the least setup slack first, so that it gets the nearest spares
def cone(name, cluster, shared):
    result = []
    stack = [name]
    while stack:
        signal = stack.pop()
        if signal in result or owner.get(signal) != cluster or (signal in shared and signal != name):
            continue
        result.append(signal)
        stack.extend(used for used in uses.get(signal, ()) if used in assigns)
    return result


units = []
for cluster in clusters:
    own = [name for name in assigns if owner.get(name) == cluster]
    users = {name: 0 for name in own}
    for name in own:
        for used in uses[name]:
            if used in users:
                users[used] += 1
    exported = {name for name in own if any(name in uses[other] for other in assigns if owner.get(other) != cluster)}
    shared = {name for name in own if name not in outputs and (users[name] > 1 or name in exported)}
    stack = list(shared)
    while stack:
        for used in uses[stack.pop()]:
            if used in users and used not in shared and used not in outputs:
                shared.add(used)
                stack.append(used)
    if shared:
        units.append((cluster, sorted(shared, key=lambda n: int(n.split("_")[-1]))))
    for name in sorted(outputs, key=lambda n: output_slack.get(n, 1e9)):
        if owner.get(name) == cluster:
            units.append((cluster, cone(name, cluster, shared)))


# Write one unit's statements as a module with its own ports
def write_module(statements, path):
    needed = set()
    for name in statements:
        needed |= uses[name]
    module_inputs = sorted(signal for signal in needed if signal not in statements)
    module_outputs = sorted(name for name in statements
                            if name in outputs or any(name in uses[other] for other in assigns if other not in statements))
    with open(path, "w") as file:
        file.write("// One unit of the fix, written by tools/spare_synth.py\n")
        file.write(f"module fix ({', '.join(module_inputs + module_outputs)});\n")
        for signal in module_inputs:
            file.write(f"  input {signal};\n")
        for signal in module_outputs:
            file.write(f"  output {signal};\n")
        for name in statements:
            if name not in module_outputs:
                file.write(f"  wire {name};\n")
        for name in statements:
            file.write(f"  assign {name} = {assigns[name]};\n")
        file.write("endmodule\n")


# Read a mapped netlist's cell counts by master
masters = {master for _, master, _, _ in spares}


def cell_counts(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0].isdigit() and words[2] in masters:
            counts[words[2]] = int(words[0])
    return counts


# Keep the kinds that the mapper needs to stand in every build: inverter, buffer, NAND2 and NOR2
# Where a unit uses one beyond what is left nearby, the reach grows instead.
essential = {master for master in masters if re.match(r"^(INV|BUF|NAND2|NOR2)x", master)}


# Give a unit its place: its output's endpoint, else the mean of its inputs' places
def unit_place(statements):
    points = [output_place[name] for name in statements if name in output_place]
    if not points:
        points = [place_of(name) for name in statements if place_of(name) is not None]
    return mean(points)


# Map each unit onto the kinds of the free spares nearest to it, tightest units first
# Synthesis takes no count limit, so a kind that a unit needs more often than it is
# left nearby is barred and the unit built again; where nothing fits, the reach
# grows. Each mapped cell then takes the nearest free spare of its kind, which the
# spare stage wires.
merged_cells = []
merged_assigns = []
partition = []
reserved = set()
for number, (cluster, statements) in enumerate(units):
    folder = f"{out}/unit_{number}"
    os.makedirs(folder, exist_ok=True)
    write_module(statements, f"{folder}/fix_source.v")
    here = unit_place(statements)
    radius = first_radius_um
    while True:
        near = [(abs(here[0] - x) + abs(here[1] - y), name, master) for name, master, x, y in spares
                if name not in reserved and abs(here[0] - x) + abs(here[1] - y) <= radius]
        available = {}
        for gap, name, master in near:
            available[master] = available.get(master, 0) + 1
        allowed = sorted(set(available) | essential)
        fitted = False
        for attempt in range(rounds):
            if not allowed:
                break
            environment = dict(os.environ, SPARE_MASTERS=" ".join(allowed))
            with open(f"{folder}/synth.log", "w") as log_file:
                status = subprocess.run(["gatesyn", "tools/spare_synth.tcl", f"{folder}/fix_source.v", folder],
                                        stdout=log_file, stderr=subprocess.STDOUT, env=environment).returncode
            if status != 0:
                break
            counts = cell_counts(f"{folder}/cells.rpt")
            over = [master for master, count in counts.items() if count > available.get(master, 0)]
            if not over:
                fitted = True
                break
            barrable = [master for master in over if master not in essential]
            if not barrable:
                break
            allowed = [master for master in allowed if master != barrable[0]]
        if fitted:
            break
        if radius > 200:
            sys.exit(f"spare synthesis: unit {number} fits no spares")
        radius += radius_step_um
    log(f"unit {number} at ({here[0]:.1f}, {here[1]:.1f}): {len(statements)} statements in {sum(counts.values())} cells "
        f"({' '.join(f'{c} {m}' for m, c in sorted(counts.items()))}), reach {radius:.0f} um")

    # Merge the unit's cells, with its inner nets and cells renamed apart, each on its nearest free spare
    mapped = open(f"{folder}/fix.v").read()
    ports = set(re.findall(r"^\s*(?:input|output) (\S+);", mapped, re.M))

    def rename(net):
        net = net.strip()
        if net in ports or re.match(r"^1'[bh][01]$", net):
            return net
        return f"u{number}_{net.lstrip(chr(92))}"
    for master, name, body in re.findall(r"^\s*(\S+) (\S+) \((.*?)\);", mapped, re.M | re.S):
        if master == "module":
            continue
        pins = re.findall(r"\.(\w+)\(([^)]*)\)", body)
        cell = f"u{number}_{name.lstrip(chr(92))}"
        merged_cells.append((master, cell, [(pin, rename(net)) for pin, net in pins]))
        gap, spare, _ = min(entry for entry in near if entry[2] == master and entry[1] not in reserved)
        reserved.add(spare)
        partition.append(f"cell {cell} {spare}")
    for target, source in re.findall(r"^\s*assign (\S+) = (\S+);", mapped, re.M):
        merged_assigns.append((rename(target), rename(source)))

# Write the merged netlist and the partition
with open(f"{out}/fix.v", "w") as file:
    file.write("// Fix mapped onto the spare kinds, written by tools/spare_synth.py\n")
    file.write(f"module fix ({', '.join(inputs + outputs)});\n")
    for signal in inputs:
        file.write(f"  input {signal};\n")
    for signal in outputs:
        file.write(f"  output {signal};\n")
    for target, source in merged_assigns:
        file.write(f"  assign {target} = {source};\n")
    for master, cell, pins in merged_cells:
        file.write(f"  {master} {cell} (\n")
        file.write(",\n".join(f"    .{pin}({net})" for pin, net in pins))
        file.write("\n  );\n")
    file.write("endmodule\n")
with open(f"{out}/partition.txt", "w") as file:
    file.write("\n".join(partition) + "\n")
counts = {}
for master, cell, pins in merged_cells:
    counts[master] = counts.get(master, 0) + 1
with open(f"{out}/cells.rpt", "w") as file:
    file.write(f"{sum(counts.values())} cells\n")
    for master in sorted(counts):
        file.write(f"{counts[master]} {master}\n")
log(f"{sum(counts.values())} cells in all")
