# Spare cell islands
import fnmatch
import math
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/open.tcl")
block = design.getBlock()
database = block.getDataBase()
micron = block.getDbUnitsPerMicron()
flow_dir = os.environ["FLOW_DIR"]


def setting(name):
    return design.evalTclString(f"set ::{name}")


def report(text):
    print(f"spares: {text}", flush=True)


def fail(text):
    raise SystemExit(f"spares: FAIL {text}")


def kind_of(master_name):
    kind = master_name.removeprefix("sg13g2_")
    if kind == setting("spare_tie").removeprefix("sg13g2_"):
        return "tie"
    return kind.rsplit("_", 1)[0] if kind[-2:] in ("_1", "_2") else kind


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron


# Island mix from the settings
words = setting("spare_mix").split()
mix = [(database.findMaster(words[index]), int(words[index + 1])) for index in range(0, len(words), 2)]
for master, _ in mix:
    if master is None:
        fail("a master of spare_mix is not in the library")
tie_master = database.findMaster(setting("spare_tie"))
tie_fanout = int(setting("spare_tie_fanout"))
pitch = float(setting("spare_pitch"))
reach = float(setting("spare_reach"))
clearance = float(setting("spare_macro_clearance"))
row_width = float(setting("spare_row_width"))
report(f"mix of {sum(count for _, count in mix)} cells: "
       + ", ".join(f"{count} {master.getName()}" for master, count in mix))

# Clock, reset and supplies that the spare flops share with the registers
core_clock = block.findBTerm("core_clk").getNet()
core_registers = [iterm.getInst() for iterm in core_clock.getITerms()
                  if iterm.getMTerm().getName() == "CLK" and iterm.getInst().findITerm("RESET_B") is not None]
if not core_registers:
    fail("no register hangs on core_clk")


def reset_root(net):
    # Follow a reset net back through its buffers
    for _ in range(32):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_buf"):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


# Registers on the core reset, the one that the weight store's access stage uses.
# Registers without a reset hold RESET_B on a tie cell and are left out.
reference = [inst for inst in core_registers
             if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), setting("spare_reset_register"))]
if len(reference) != 1:
    fail(f"{len(reference)} registers match spare_reset_register")
core_reset = reset_root(reference[0].findITerm("RESET_B").getNet())
clock_registers = core_registers
core_registers = [inst for inst in core_registers
                  if reset_root(inst.findITerm("RESET_B").getNet()).getId() == core_reset.getId()]
report(f"{len(core_registers)} registers on {core_clock.getName()} with the core reset {core_reset.getName()}")
power = block.findNet("VDD")
ground = block.findNet("VSS")

# Standard-cell area: everything placed but the macros
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / micron ** 2
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin() / micron - clearance, box.yMin() / micron - clearance,
                       box.xMax() / micron + clearance, box.yMax() / micron + clearance))
core = block.getCoreArea()
core_box = (core.xMin() / micron, core.yMin() / micron, core.xMax() / micron, core.yMax() / micron)


def free(x, y):
    inside_core = core_box[0] <= x <= core_box[2] and core_box[1] <= y <= core_box[3]
    return inside_core and not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macros)


# Regular grid over the core
columns = math.ceil((core_box[2] - core_box[0]) / pitch)
rows = math.ceil((core_box[3] - core_box[1]) / pitch)
step_x = (core_box[2] - core_box[0]) / columns
step_y = (core_box[3] - core_box[1]) / rows
sites = []
for row in range(rows):
    for column in range(columns):
        x = core_box[0] + (column + 0.5) * step_x
        y = core_box[1] + (row + 0.5) * step_y
        if free(x, y):
            sites.append((x, y, "grid"))
report(f"grid of {columns} x {rows} at {step_x:.1f} x {step_y:.1f} um, {len(sites)} islands off the macros")

# Denser block around the registers that the weight slot reads
patterns = setting("spare_dense_registers").split()
dense_registers = [inst for inst in clock_registers
                   if any(fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern) for pattern in patterns)]
if not dense_registers:
    fail("no register matches spare_dense_registers")
dense_x = sum(centre(inst)[0] for inst in dense_registers) / len(dense_registers)
dense_y = sum(centre(inst)[1] for inst in dense_registers) / len(dense_registers)
dense_columns, dense_rows = (int(value) for value in setting("spare_dense_grid").split())
dense_pitch = float(setting("spare_dense_pitch"))
dense_sites = []
for row in range(dense_rows):
    for column in range(dense_columns):
        x = dense_x + (column - (dense_columns - 1) / 2) * dense_pitch
        y = dense_y + (row - (dense_rows - 1) / 2) * dense_pitch
        if not free(x, y):
            fail(f"dense island at {x:.0f} {y:.0f} falls on a macro")
        dense_sites.append((x, y, "dense"))

# Grid islands inside the dense block are left out
sites = [site for site in sites
         if min(math.hypot(site[0] - x, site[1] - y) for x, y, _ in dense_sites) > dense_pitch] + dense_sites
report(f"{dense_columns} x {dense_rows} dense islands at {dense_pitch:.0f} um around {len(dense_registers)} registers "
       f"centred at {dense_x:.0f} {dense_y:.0f}")


# Move each island to the nearest place where all of it fits on rows
# clear of the macros and their clearance
widths = [master.getWidth() / micron for master, count in mix for _ in range(count)]
tie_count = math.ceil(sum(count * sum(1 for mterm in master.getMTerms() if mterm.getIoType() == "INPUT"
                                      and mterm.getSigType() == "SIGNAL" and mterm.getName() not in ("CLK", "RESET_B", "SCD", "SCE"))
                          for master, count in mix) / tie_fanout)
widths += [tie_master.getWidth() / micron] * tie_count
rows_needed = 1
used_width = 0.0
for width in widths:
    if used_width + width > row_width:
        rows_needed += 1
        used_width = 0.0
    used_width += width
island_height = rows_needed * block.getRows()[0].getSite().getHeight() / micron


def fits(x, y):
    left, right, bottom, top = x - row_width / 2, x + row_width / 2, y, y + island_height
    inside_core = core_box[0] <= left and right <= core_box[2] and core_box[1] <= bottom and top <= core_box[3]
    return inside_core and not any(left < macro_right and right > macro_left and bottom < macro_top and top > macro_bottom
                                   for macro_left, macro_bottom, macro_right, macro_top in macros)


def fit(x, y):
    if fits(x, y):
        return x, y
    for radius in range(5, 200, 5):
        for step in range(24):
            angle = 2 * math.pi * step / 24
            candidate = (x + radius * math.cos(angle), y + radius * math.sin(angle))
            if fits(*candidate):
                return candidate
    return None


fitted = [fit(x, y) + (origin,) for x, y, origin in sites]
if any(site[0] is None for site in fitted):
    fail("a grid or dense island has no place beside the macros")
shifted = sum(1 for before, after in zip(sites, fitted) if before[:2] != after[:2])
sites = fitted
report(f"islands of {rows_needed} rows, {island_height:.2f} um tall; {shifted} moved to fit beside the macros")


# Points along every row stand for the standard-cell area, since cells
# that the tree and repair add later can land anywhere on a row. The
# macros' clearance is left out, since no island fits there.
row_points = []
for row in block.getRows():
    box = row.getBBox()
    y = (box.yMin() + box.yMax()) / 2 / micron
    x = box.xMin() / micron
    while x <= box.xMax() / micron:
        if free(x, y):
            row_points.append((x, y))
        x += 10.0


# Add islands where rows lie out of reach, each where it reaches most of them
def reaches(site, point):
    return math.hypot(point[0] - site[0], point[1] - site[1]) <= reach


far = [point for point in row_points if not any(reaches(site, point) for site in sites)]

# Channels narrower than an island hold none, and their rows count only
# where an island beside them reaches
def placeable(point):
    site = fit(*point)
    return site is not None and reaches(site, point)


narrow = [point for point in far if not placeable(point)]
far = [point for point in far if placeable(point)]
report(f"{len(narrow)} row points in channels narrower than an island")
added_for_reach = 0
while far:
    candidates = sorted({fit(*point) for point in far})
    best = max(candidates, key=lambda candidate: (sum(1 for point in far if reaches(candidate, point)),
                                                  -candidate[0], -candidate[1]))
    remaining = [point for point in far if not reaches(best, point)]
    if len(remaining) == len(far):
        fail(f"an island that fits beside the macros cannot reach the row at {far[0][0]:.0f} {far[0][1]:.0f}")
    sites.append((best[0], best[1], "reach"))
    far = remaining
    added_for_reach += 1
report(f"{added_for_reach} islands added so that every row lies within {reach:.0f} um of one, "
       f"{len(row_points)} points on the rows")


# Cell locations snap to sites and rows
def snap(x, y):
    rows_list = block.getRows()
    row = min(rows_list, key=lambda candidate: abs(candidate.getOrigin()[1] - y * micron))
    site_width = row.getSite().getWidth()
    origin_x = row.getOrigin()[0]
    column = round((x * micron - origin_x) / site_width)
    return origin_x + column * site_width, row.getOrigin()[1]


def connect_supplies(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(power)
        elif iterm.getSigType() == "GROUND":
            iterm.connect(ground)


# Build each island: cells in short rows from its lower left corner
row_height = block.getRows()[0].getSite().getHeight() / micron
spare_area = 0.0
flop_count = 0
for number, (x, y, origin) in enumerate(sites):
    prefix = f"spare_i{number:03d}"
    members = []
    for master, count in mix:
        for index in range(count):
            inst = odb.dbInst_create(block, master, f"{prefix}_{kind_of(master.getName())}_{index}")
            if inst is None:
                fail(f"cannot create {prefix}_{kind_of(master.getName())}_{index}")
            members.append(inst)

    # Tie every input low, the flop's data included
    inputs = [iterm for inst in members for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "RESET_B", "SCD", "SCE")]
    ties = []
    for index in range(math.ceil(len(inputs) / tie_fanout)):
        tie = odb.dbInst_create(block, tie_master, f"{prefix}_tie_{index}")
        tie_net = odb.dbNet_create(block, f"{prefix}_tie_net_{index}")
        [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0].connect(tie_net)
        ties.append(tie_net)
        members.append(tie)
    for index, iterm in enumerate(inputs):
        iterm.connect(ties[index // tie_fanout])
    for tie_net in ties:
        tie_net.setDoNotTouch(True)

    # Spare flops on core_clk, with the reset of the nearest register
    for inst in members:
        if inst.findITerm("CLK") is None:
            continue
        nearest = min(core_registers, key=lambda register: math.hypot(centre(register)[0] - x, centre(register)[1] - y))
        inst.findITerm("CLK").connect(core_clock)
        inst.findITerm("RESET_B").connect(nearest.findITerm("RESET_B").getNet())
        flop_count += 1

    # Lay the island out in rows and keep the resizer off the gates
    offset_x = 0.0
    offset_y = 0.0
    for inst in members:
        width = inst.getMaster().getWidth() / micron
        if offset_x + width > row_width:
            offset_x = 0.0
            offset_y += row_height
        inst.setLocation(*snap(x - row_width / 2 + offset_x, y + offset_y))
        inst.setPlacementStatus("PLACED")
        connect_supplies(inst)
        if inst.findITerm("CLK") is None:
            inst.setDoNotTouch(True)
        offset_x += width
        spare_area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / micron ** 2
report(f"{len(sites)} islands, {flop_count} spare flops, {spare_area:.0f} um2 of spares, "
       f"{100 * spare_area / cell_area:.2f}% of the {cell_area:.0f} um2 of standard cells")

# Rows out of every island's reach, the far ends of the channels between
# the weight macros of one row among them, get a hard placement blockage,
# so that no later stage (repair buffers, the tree, hold cells) puts a cell
# there. Reach is measured from each island's centre, the mean of its
# cells' centres, as make check-spares measures it, less a margin of
# spare_block_margin um for the step of the row points.
block_margin = float(setting("spare_block_margin"))
block_reach = reach - block_margin
centres = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_i"):
        centres.setdefault(name.split("_")[1], []).append(centre(inst))
island_centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                  for points in centres.values()]
if len(island_centres) != len(sites):
    fail(f"{len(island_centres)} island centres for {len(sites)} islands")
blocked_length = 0.0
row_length = 0.0
blockages = 0
for row in block.getRows():
    box = row.getBBox()
    y = (box.yMin() + box.yMax()) / 2 / micron
    row_left, row_right = box.xMin() / micron, box.xMax() / micron
    row_length += row_right - row_left
    covered = []
    for island_x, island_y in island_centres:
        dy = abs(island_y - y)
        if dy < block_reach:
            half = math.sqrt(block_reach ** 2 - dy ** 2)
            covered.append((island_x - half, island_x + half))
    covered.sort()
    gaps = []
    position = row_left
    for left, right in covered:
        if left > position:
            gaps.append((position, min(left, row_right)))
        position = max(position, right)
        if position >= row_right:
            break
    if position < row_right:
        gaps.append((position, row_right))
    for left, right in gaps:
        if right - left <= 0:
            continue
        odb.dbBlockage_create(block, int(left * micron), box.yMin(), int(math.ceil(right * micron)), box.yMax())
        blocked_length += right - left
        blockages += 1
report(f"{blockages} placement blockages over {blocked_length:.0f} um of rows out of "
       f"{block_reach:.0f} um of every island, {100 * blocked_length / row_length:.2f}% of {row_length:.0f} um of rows")
if blocked_length > float(setting("spare_block_limit")) / 100 * row_length:
    fail(f"blockages over {100 * blocked_length / row_length:.2f}% of the rows, over spare_block_limit")

design.writeDb(os.path.join(flow_dir, "6_spares.odb"))
report(f"wrote {flow_dir}/6_spares.odb")
