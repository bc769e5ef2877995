# Antenna figures of the abstract's pins
import os
import sys

import odb
import openroad

database_path, abstract_path, lef_path = sys.argv[1:4]
SUPPLY_TYPES = ("POWER", "GROUND")


def union_area(boxes):
    # Area covered by rectangles, each overlap counted once
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def patch_deltas(wire):
    # Patch rectangles straight from the wire's codes, because the
    # decoder's getRect takes its outputs by reference and Python cannot
    # receive them. A patch is code 14 followed by three operands (11).
    deltas = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F != 14:
            continue
        if [wire.getOpcode(index + k) & 0x1F for k in (1, 2, 3)] != [11, 11, 11]:
            raise RuntimeError(f"antenna: patch at code {index} of {wire.getNet().getName()} has no three operands")
        deltas.append([wire.getData(index + k) for k in range(4)])
    return deltas


def net_shapes(net):
    # Wire, via, patch and pin rectangles of one net, by layer
    shapes = {}

    def add(layer, box):
        shapes.setdefault(layer.getName(), []).append(box)

    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    add(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    continue
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                via_boxes = via.getBoxes()
                if not via_boxes:
                    raise RuntimeError(f"antenna: via {via.getName()} on {net.getName()} has no shapes")
                for box in via_boxes:
                    add(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))

        # Patches sit at the decoder's last point on its current layer
        deltas = patch_deltas(wire)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        used = 0
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()
            elif code == odb.dbWireDecoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif code == odb.dbWireDecoder.RECT:
                if used == len(deltas) or point is None:
                    raise RuntimeError(f"antenna: patch on {net.getName()} without its codes or a point")
                x1, y1, x2, y2 = deltas[used]
                used += 1
                add(decoder.getLayer(), (point[0] + min(x1, x2), point[1] + min(y1, y2),
                                         point[0] + max(x1, x2), point[1] + max(y1, y2)))
        if used != len(deltas):
            raise RuntimeError(f"antenna: {net.getName()} has {len(deltas)} patch codes but {used} decoded patches")

    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())


def diff_area(mterm):
    return sum(area for area, _ in mterm.getDiffArea())


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


# Take the kit's LEF files from the flow's settings
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("source flow/settings.tcl")
lef_files = design.evalTclString("list $tech_lef $cell_lef {*}$macro_lefs").split()

# Open the routed database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
layer_types = {layer.getName(): layer.getType() for layer in database.getTech().getLayers()}
print(f"antenna: {block.getName()} from {database_path}")

# Measure every signal pin
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in SUPPLY_TYPES:
        continue
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        raise RuntimeError(f"antenna: pin {name} has no net")
    pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    if len(pin_layers) != 1:
        raise RuntimeError(f"antenna: pin {name} is on layers {sorted(pin_layers)}, not one")

    # Sum gate and diffusion areas over the cell pins on the net
    gates = diffusion = 0.0
    gate_count = diffusion_count = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if gate_area(mterm) > 0:
            gates += gate_area(mterm)
            gate_count += 1
        if diff_area(mterm) > 0:
            diffusion += diff_area(mterm)
            diffusion_count += 1
        if iterm.isInputSignal() and gate_area(mterm) == 0 and diff_area(mterm) == 0:
            raise RuntimeError(f"antenna: input {iterm.getInst().getName()}/{mterm.getName()} on {name} has no antenna area in its LEF")
        if iterm.isOutputSignal() and diff_area(mterm) == 0:
            raise RuntimeError(f"antenna: output {iterm.getInst().getName()}/{mterm.getName()} on {name} has no diffusion area in its LEF")

    # Merge the net's own shapes on each layer
    metal = {}
    cuts = {}
    for layer, boxes in net_shapes(net).items():
        area = union_area(boxes) / micron / micron
        if layer_types[layer] == "ROUTING":
            metal[layer] = area
        elif layer_types[layer] == "CUT":
            cuts[layer] = area
        else:
            raise RuntimeError(f"antenna: {name} has shapes on layer {layer} of type {layer_types[layer]}")

    figures[name] = {
        "direction": bterm.getIoType(), "layer": pin_layers.pop(), "gate": gates, "diff": diffusion,
        "metal": metal, "cut": cuts, "gates": gate_count, "diffusions": diffusion_count,
    }
print(f"antenna: {len(figures)} signal pins measured")

# Report the largest figures
for key, what in (("gate", "gate area"), ("diff", "diffusion area")):
    name = max(figures, key=lambda pin: figures[pin][key])
    print(f"antenna: largest {what} {number(figures[name][key])} um2 on {name}")
name = max(figures, key=lambda pin: sum(figures[pin]["metal"].values()))
print(f"antenna: largest metal area {number(sum(figures[name]['metal'].values()))} um2 on {name}, "
      + ", ".join(f"{layer} {number(area)}" for layer, area in sorted(figures[name]["metal"].items())))


def antenna_lines(figure):
    layer = figure["layer"]
    lines = [f"    ANTENNAPARTIALMETALAREA {number(area)} LAYER {metal} ;"
             for metal, area in sorted(figure["metal"].items()) if area > 0]
    lines += [f"    ANTENNAPARTIALCUTAREA {number(area)} LAYER {cut} ;"
              for cut, area in sorted(figure["cut"].items()) if area > 0]
    if figure["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {number(figure['diff'])} LAYER {layer} ;")
    if figure["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {number(figure['gate'])} LAYER {layer} ;")
    return lines


# Insert the figures after each pin's USE statement
written = set()
pin = None
output = []
with open(abstract_path) as abstract:
    for line in abstract:
        words = line.split()
        output.append(line)
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin in figures and words[:1] == ["USE"]:
            if words[1] != "SIGNAL" and words[1] != "CLOCK":
                raise RuntimeError(f"antenna: signal pin {pin} has USE {words[1]} in the abstract")
            output += [text + "\n" for text in antenna_lines(figures[pin])]
            written.add(pin)
missing = sorted(set(figures) - written)
if missing:
    raise RuntimeError(f"antenna: {len(missing)} pins without a USE statement in the abstract, first {missing[0]}")
with open(lef_path + ".partial", "w") as target:
    target.writelines(output)
print(f"antenna: figures written for {len(written)} pins")

# Read the LEF back over the kit's LEF and compare the gate and diffusion areas
check = odb.dbDatabase.create()
for path in lef_files + [lef_path + ".partial"]:
    odb.read_lef(check, path)
masters = [master for library in check.getLibs() for master in library.getMasters() if master.getName() == block.getName()]
if len(masters) != 1:
    raise RuntimeError(f"antenna: {len(masters)} macros {block.getName()} read back")
mismatches = []
for name, figure in figures.items():
    mterm = masters[0].findMTerm(name)
    if mterm is None:
        mismatches.append(f"{name} missing")
        continue
    read_gate = gate_area(mterm)
    read_diff = diff_area(mterm)
    if abs(read_gate - figure["gate"]) > 1e-5 or abs(read_diff - figure["diff"]) > 1e-5:
        mismatches.append(f"{name} gate {read_gate} diff {read_diff}")
if mismatches:
    raise RuntimeError(f"antenna: {len(mismatches)} pins read back with other figures, first {mismatches[0]}")
for name in sorted(figures)[:: max(1, len(figures) // 3)]:
    mterm = masters[0].findMTerm(name)
    print(f"antenna: read back {name} {mterm.getIoType()} gate {number(gate_area(mterm))} "
          f"diff {number(diff_area(mterm))} um2")
print(f"antenna: {len(figures)} pins read back with the same gate and diffusion areas")
os.replace(lef_path + ".partial", lef_path)
