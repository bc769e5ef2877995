# ECO spare use picture shapes
import json
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
margin = 40.0


def box(rect):
    return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]


def is_spare(inst):
    return inst.getName().startswith("spare_i")


def is_change(inst):
    # A spare is in use once an input leaves its island's tie cells
    if not is_spare(inst) or "_tie_" in inst.getName():
        return False
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() in ("CLK", "RESET_B", "SCD", "SCE"):
            continue
        net = iterm.getNet()
        if net is None or not net.getName().startswith("spare_i"):
            return True
    return False


# Frame the change inside the advance control
used = [inst for inst in block.getInsts() if is_change(inst)]
change = [box(inst.getBBox()) for inst in used]
anchor = next(box(inst.getBBox()) for inst in used if inst.findITerm("CLK") is not None)
advance = [shape for shape in change if abs(shape[0] - anchor[0]) + abs(shape[1] - anchor[1]) < 400]
west = min(shape[0] for shape in advance) - margin
south = min(shape[1] for shape in advance) - margin
east = max(shape[2] for shape in advance) + margin
north = max(shape[3] for shape in advance) + margin


def inside(shape):
    return shape[0] >= west and shape[2] <= east and shape[1] >= south and shape[3] <= north


# Collect the cells of the window by group
shapes = {"die": [[west, south, east, north]], "ECO cells": [], "free spares": [], "advance": [], "other": []}
for inst in block.getInsts():
    shape = box(inst.getBBox())
    if not inst.isPlaced() or not inside(shape) or inst.getMaster().getName().startswith("sg13g2_fill"):
        continue
    if is_change(inst):
        shapes["ECO cells"].append(shape)
    elif is_spare(inst):
        shapes["free spares"].append(shape)
    elif inst.getName().replace("\\", "").startswith("u_advance."):
        shapes["advance"].append(shape)
    else:
        shapes["other"].append(shape)

with open(sys.argv[2], "w") as out:
    json.dump(shapes, out)
print(f"picture: {len(shapes['ECO cells'])} of {len(change)} ECO cells in a window of "
      f"{east - west:.0f} x {north - south:.0f} um at {west:.0f} {south:.0f}")
