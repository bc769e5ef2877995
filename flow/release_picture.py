# Release picture shapes
import collections
import json
import os
import re
import sys

from openroad import Design, Tech

database, shapes_file = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
print(f"picture: read {database}")

# Units by the first component of the instance name
unit_names = {
    "u_corner_turn": "corner turn",
    "u_parser": "parser",
    "u_delay_rotator": "delay rotator",
    "u_advance": "advance",
    "u_weight_store": "weight store",
    "u_fringe_rotator": "fringe rotator",
    "u_out_fifo": "output FIFO",
    "u_core_reset_sync": "reset synchronizers",
    "u_out_reset_sync": "reset synchronizers",
}
lane = re.compile(r"g_lane\[\d+\]")
synthesis_name = re.compile(r"_\d+_")
clock_tree = ("clkbuf", "clkload", "delaybuf", "clock_split")
spare = re.compile(r"spare_i(\d+)_\w+")
fanout_limit = 16


def unit_of(name):
    first = name.replace("\\", "").split(".")[0]
    if first == name.replace("\\", ""):
        return None
    if lane.fullmatch(first):
        return "lanes"
    return unit_names.get(first, first if first.startswith("u_") else None)


def box(rect):
    return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]


# Sort the placed cells into macros, spare cells and the rest
macros = []
unit = {}
cells = {}
islands = collections.defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if not inst.isPlaced() or master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if master.isBlock():
        parts = name.replace("\\", "").split(".")
        short = parts[1][2:] if len(parts) > 2 and parts[1].startswith("u_") else parts[0]
        macros.append({"name": short, "box": box(inst.getBBox())})
        continue
    match = spare.fullmatch(name)
    if name.startswith("spare") and not match:
        raise SystemExit(f"picture: spare cell {name} has no island number")
    if match:
        islands[int(match.group(1))].append(box(inst.getBBox()))
        continue
    cells[name] = box(inst.getBBox())
    named_unit = unit_of(name)
    if named_unit:
        unit[name] = named_unit
named = len(unit)
print(f"picture: {len(cells)} cells, {named} named in a unit, {len(macros)} macros, "
      f"{sum(len(boxes) for boxes in islands.values())} spare cells")

# Synthesis names most logic cells _N_, so such a cell takes the unit of
# the nearest named cells through its nets. Clock, supply and high fanout
# nets are left out, since they join cells of every unit.
neighbours = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = {iterm.getInst().getName() for iterm in net.getITerms()}
    if len(members) > fanout_limit or any(name.startswith(clock_tree) for name in members):
        continue
    for name in members:
        neighbours[name].update(members - {name})

# Spread the units outwards one net at a time, by majority
frontier = set(unit)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit and other in cells and synthesis_name.fullmatch(other):
                votes[other][unit[name]] += 1
    for name, count in votes.items():
        unit[name] = sorted(count.items(), key=lambda item: (-item[1], item[0]))[0][0]
    frontier = set(votes)
print(f"picture: {len(unit) - named} synthesis cells given a unit through their nets")

# Group the boxes
units = collections.defaultdict(list)
other = []
for name, shape in cells.items():
    if name in unit:
        units[unit[name]].append(shape)
    else:
        other.append(shape)
for name in sorted(units, key=lambda name: -len(units[name])):
    print(f"picture: {name} {len(units[name])} cells")
print(f"picture: {len(other)} cells in no unit")

# Mark each spare island by the bounding box of its cells
marks = []
for number in sorted(islands):
    boxes = islands[number]
    marks.append({
        "number": number,
        "cells": len(boxes),
        "box": [min(shape[0] for shape in boxes), min(shape[1] for shape in boxes),
                max(shape[2] for shape in boxes), max(shape[3] for shape in boxes)],
    })
print(f"picture: {len(marks)} spare islands")

shapes = {
    "database": os.path.basename(database),
    "design": block.getName(),
    "die": box(block.getDieArea()),
    "units": dict(units),
    "other": other,
    "macros": macros,
    "islands": marks,
}
with open(shapes_file, "w") as out:
    json.dump(shapes, out)
print(f"picture: wrote {shapes_file}")
