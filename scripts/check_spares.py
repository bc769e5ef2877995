# Spare cell check
import argparse
import collections
import fnmatch
import math
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("report")
parser.add_argument("--revision", choices=["base", "eco"], default="base")
parser.add_argument("--self-test", action="store_true")
arguments = parser.parse_args(sys.argv[1:])

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/settings.tcl")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
name_pattern = re.compile(r"spare_i(\d{3})_([a-z0-9]+)_(\d+)$")


def setting(name):
    return design.evalTclString(f"set ::{name}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron


def kind_of(master_name):
    kind = master_name.removeprefix("sg13g2_")
    if kind == setting("spare_tie").removeprefix("sg13g2_"):
        return "tie"
    return kind.rsplit("_", 1)[0] if kind[-2:] in ("_1", "_2") else kind


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    # Follow a clock net back through the tree's buffers to its port
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None or driver.getInst().findITerm("A") is None:
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


# Planned mix of one island
words = setting("spare_mix").split()
mix = {kind_of(words[index]): (words[index], int(words[index + 1])) for index in range(0, len(words), 2)}
tie_fanout = int(setting("spare_tie_fanout"))
reach = float(setting("spare_reach"))
island_span = float(setting("spare_island_span"))
scan_pins = ("CLK", "RESET_B", "SCD", "SCE")


def reset_root(net):
    # Follow a reset net back through its buffers
    for _ in range(32):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_buf"):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


def check(block, report_lines):
    faults = []
    reference = [inst for inst in block.getInsts()
                 if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), setting("spare_reset_register"))]
    if len(reference) != 1:
        return [f"{len(reference)} registers match spare_reset_register"]
    core_reset = reset_root(reference[0].findITerm("RESET_B").getNet())

    # Group the spares by island
    islands = collections.defaultdict(list)
    for inst in block.getInsts():
        match = name_pattern.match(inst.getName())
        if match:
            islands[int(match.group(1))].append(inst)
    if not islands:
        return ["no spare island in the database"]

    used = collections.Counter()
    spare_area = 0.0
    flop_count = 0
    for number in sorted(islands):
        members = islands[number]
        counts = collections.Counter(kind_of(inst.getMaster().getName()) for inst in members)
        masters = {kind_of(inst.getMaster().getName()): inst.getMaster().getName() for inst in members}

        # Mix, masters and resizer protection
        for kind, (master, count) in mix.items():
            if counts[kind] != count:
                faults.append(f"island {number} has {counts[kind]} {kind}, the mix has {count}")
            elif masters[kind] != master:
                faults.append(f"island {number} holds {masters[kind]} for {master}")
        tie_nets = set()
        for inst in members:
            spare_area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / micron ** 2
            if kind_of(inst.getMaster().getName()) == "tie":
                output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
                if output.getNet() is not None:
                    tie_nets.add(output.getNet().getName())
                    loads = sum(1 for iterm in output.getNet().getITerms() if iterm.isInputSignal())
                    if loads > tie_fanout:
                        faults.append(f"{inst.getName()} drives {loads} loads, over {tie_fanout}")
            if inst.findITerm("CLK") is None and not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} is not dont_touch")

        # Tied inputs: a spare is in use once one of its inputs leaves the ties
        for inst in members:
            kind = kind_of(inst.getMaster().getName())
            if kind == "tie":
                continue
            inputs = [iterm for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getMTerm().getName() not in scan_pins]
            tied = [iterm for iterm in inputs if iterm.getNet() is not None and iterm.getNet().getName() in tie_nets]
            loose = [iterm for iterm in inputs if iterm.getNet() is None]
            if loose:
                faults.append(f"{inst.getName()}/{loose[0].getMTerm().getName()} is not connected")
            if len(tied) < len(inputs):
                used[kind] += 1
                if arguments.revision == "base":
                    faults.append(f"{inst.getName()} has an input off its island's ties in the base")

            # Spare flops: clock leaf of core_clk, reset and scan chain
            if inst.findITerm("CLK") is not None:
                flop_count += 1
                clock = inst.findITerm("CLK").getNet()
                if clock_root(clock) != "core_clk":
                    faults.append(f"{inst.getName()} is not clocked from core_clk")
                elif not re.match(r"clknet_leaf_\d+_core_clk_regs$|clock_leaf_spare_net_\d+$", clock.getName()):
                    faults.append(f"{inst.getName()} hangs on {clock.getName()}, not on a leaf of the register tree")
                for pin in ("RESET_B", "SCD", "SCE"):
                    if inst.findITerm(pin).getNet() is None:
                        faults.append(f"{inst.getName()}/{pin} is not connected")
                # A flop that a change uses may take the reset that the change gives it
                reset = reset_root(inst.findITerm("RESET_B").getNet())
                in_use = len(tied) < len(inputs)
                if reset is not None and reset.getId() != core_reset.getId() and not in_use:
                    faults.append(f"{inst.getName()} takes its reset from {reset.getName()}, not the core reset")
                elif in_use:
                    report_lines.append(f"{inst.getName()} is in use, with its reset on {reset.getName()}")
                if any(iterm.isInputSignal() and re.match(r"clkbuf_|clock_.*_buffer_", iterm.getInst().getName())
                       for iterm in clock.getITerms()):
                    faults.append(f"{inst.getName()} hangs on a branch net of the tree, {clock.getName()}")
                output = inst.findITerm("Q").getNet()
                if output is None or not any(iterm.getMTerm().getName() in ("SCD", "A") and iterm.isInputSignal()
                                             for iterm in output.getITerms()):
                    faults.append(f"{inst.getName()} shifts into nothing")

        x = sum(centre(inst)[0] for inst in members) / len(members)
        y = sum(centre(inst)[1] for inst in members) / len(members)
        span = max(math.hypot(centre(inst)[0] - x, centre(inst)[1] - y) for inst in members)
        report_lines.append(f"island {number:3d} at {x:7.1f} {y:7.1f} um, {len(members)} cells within {span:5.1f} um")
        if span > island_span:
            faults.append(f"island {number} is spread over {span:.1f} um, over {island_span:.0f} um")
        islands[number] = (x, y, members)

    # Every standard cell within reach of an island
    cell_area = 0.0
    farthest = 0.0
    farthest_cell = None
    beyond = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += master.getWidth() * master.getHeight() / micron ** 2
        point = centre(inst)
        distance = min(math.hypot(point[0] - x, point[1] - y) for x, y, _ in islands.values())
        if distance > farthest:
            farthest, farthest_cell = distance, inst
        if distance > reach:
            beyond += 1
    if farthest > reach:
        x, y = centre(farthest_cell)
        faults.append(f"{beyond} cells lie over {reach:.0f} um from the nearest island, farthest "
                      f"{farthest_cell.getName()} ({farthest_cell.getMaster().getName()}) at {x:.0f} {y:.0f}, {farthest:.1f} um")

    report_lines.append(f"islands {len(islands)}")
    report_lines.append(f"spare_flops {flop_count}")
    report_lines.append(f"spare_area_um2 {spare_area:.0f}")
    report_lines.append(f"cell_area_um2 {cell_area:.0f}")
    report_lines.append(f"spare_area_pct {100 * spare_area / cell_area:.2f}")
    report_lines.append(f"farthest_cell_um {farthest:.1f}")
    report_lines.append("used " + (" ".join(f"{kind}:{count}" for kind, count in sorted(used.items())) or "none"))
    return faults


def run(block, label):
    lines = []
    faults = check(block, lines)
    for line in lines[-7:]:
        print(f"spares: {label} {line}", flush=True)
    for fault in faults[:20]:
        print(f"spares: FAIL {label} {fault}", flush=True)
    return lines, faults


# Damaged copies must fail: a resized spare, an untied input, a lost spare
if arguments.self_test:
    caught = 0
    spares = sorted((inst for inst in block.getInsts() if name_pattern.match(inst.getName())), key=lambda inst: inst.getName())
    nand = next(inst for inst in spares if kind_of(inst.getMaster().getName()) == "nand2")
    original = nand.getMaster()
    nand.setDoNotTouch(False)
    nand.swapMaster(database.findMaster("sg13g2_nand2_2"))
    caught += bool(run(block, "resized")[1])
    nand.swapMaster(original)
    nand.setDoNotTouch(True)
    nor = next(inst for inst in spares if kind_of(inst.getMaster().getName()) == "nor2")
    pin = nor.findITerm("A")
    tie_net = pin.getNet()
    tie_net.setDoNotTouch(False)
    nor.setDoNotTouch(False)
    pin.disconnect()
    caught += bool(run(block, "untied")[1])
    pin.connect(tie_net)
    tie_net.setDoNotTouch(True)
    nor.setDoNotTouch(True)
    xor = next(inst for inst in spares if kind_of(inst.getMaster().getName()) == "xor2")
    xor.setDoNotTouch(False)
    for iterm in xor.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    odb.dbInst_destroy(xor)
    caught += bool(run(block, "removed")[1])
    print(f"spares: self-test caught {caught} of 3 damaged copies")
    sys.exit(0 if caught == 3 else 1)

lines, faults = run(block, arguments.revision)
with open(arguments.report, "w") as output:
    output.write("\n".join(lines + [f"FAIL {fault}" for fault in faults]) + "\n")
if faults:
    print(f"spares: FAIL {len(faults)} faults, see {arguments.report}")
    sys.exit(1)
print("spares: PASS")
