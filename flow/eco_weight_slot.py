# Weight slot ECO on the base's spare cells
import fnmatch
import glob
import math
import os
import re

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
    print(f"eco: {text}", flush=True)


def fail(text):
    raise SystemExit(f"eco: FAIL {text}")


# Find objects by their RTL names
def find_inst(pattern, flop=False):
    found = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
    if flop:
        found = [inst for inst in found if inst.findITerm("Q") is not None]
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}")
    return found[0]


def find_net(name):
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None:
        fail(f"no net {name}")
    return net


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return net


def flop_output(register, stored_inverted=False):
    # A register with an asynchronous reset to 1 sits inverted in a reset-to-0 flop
    flop = find_inst(glob.escape(register) + "$_*", flop=True)
    reset_value = re.search(r"\$_DFFE?_[PN][PN]([01])", flop.getName())
    if (reset_value is not None and reset_value.group(1) == "1") != stored_inverted:
        fail(f"{flop.getName()} does not hold {register} in the polarity that the change expects")
    return pin_net(flop, "Q")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dlh", "sg13g2_dll",
                                                            "sg13g2_slgcp", "sg13g2_lgcp"))


def reaches(net, targets, depth=16):
    # Follow a net forward through combinational cells to the target pins
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                key = (iterm.getInst().getName(), iterm.getMTerm().getName())
                if key in targets:
                    return True
                inst = iterm.getInst()
                if is_sequential(inst) or inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        following.append(output.getNet())
        frontier = following
    return False


# Free spares by function: a spare is free while every input is on its island's ties
spare_name = re.compile(r"spare_i(\d{3})_([a-z0-9]+)_(\d+)$")
scan_pins = ("CLK", "RESET_B", "SCD", "SCE")
free_spares = {}
tie_nets = set()
for inst in block.getInsts():
    match = spare_name.match(inst.getName())
    if match and match.group(2) == "tie":
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        tie_nets.add(output.getNet().getName())
for inst in block.getInsts():
    match = spare_name.match(inst.getName())
    if not match or match.group(2) == "tie":
        continue
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getMTerm().getName() not in scan_pins]
    if all(iterm.getNet() is not None and iterm.getNet().getName() in tie_nets for iterm in inputs):
        free_spares.setdefault(match.group(2), []).append(inst)
report(f"{sum(len(spares) for spares in free_spares.values())} free spares in "
       f"{len({spare_name.match(inst.getName()).group(1) for spares in free_spares.values() for inst in spares})} islands")

# Record every net whose pins change, for rerouting
touched = {}


def touch(net):
    touched[net.getName()] = net


used = []


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def net_points(net):
    driver = driver_of(net)
    return [centre(driver.getInst())] if driver is not None else []


def take(kind, points):
    # Nearest free spare of a function to the pins it will connect
    if not free_spares.get(kind):
        fail(f"no free spare {kind} is left")
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    spare = min(free_spares[kind], key=lambda inst: math.hypot(centre(inst)[0] - x, centre(inst)[1] - y))
    free_spares[kind].remove(spare)
    spare.setDoNotTouch(False)
    used.append((spare, (x, y)))
    return spare


def rewire(iterm, net):
    # Move one pin to another net, dont_touch lifted for the move
    old = iterm.getNet()
    if old is not None:
        protected = old.isDoNotTouch()
        old.setDoNotTouch(False)
        iterm.disconnect()
        old.setDoNotTouch(protected)
        touch(old)
    protected = net.isDoNotTouch()
    net.setDoNotTouch(False)
    iterm.connect(net)
    net.setDoNotTouch(protected)
    touch(net)


# Take a signal from a net of its buffer tree that has room under the
# library's fanout limit, which also binds the nets that the change loads
fanout_limit = int(setting("clock_fanout_limit"))


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_") and not inst.getName().startswith(("clk", "spare_"))


def tap(net):
    if load_count(net) < fanout_limit:
        return net
    root = net
    while driver_of(root) is not None and is_buffer(driver_of(root).getInst()):
        root = driver_of(root).getInst().findITerm("A").getNet()
    tree = []
    frontier = [root]
    while frontier:
        current = frontier.pop()
        tree.append(current)
        for iterm in current.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                frontier.extend(output.getNet() for output in iterm.getInst().getITerms() if output.isOutputSignal())
    room = [candidate for candidate in tree if load_count(candidate) < fanout_limit]
    if not room:
        return split_scan_load(root)
    x, y = centre(driver_of(net).getInst())
    chosen = min(room, key=lambda candidate: abs(centre(driver_of(candidate).getInst())[0] - x)
                 + abs(centre(driver_of(candidate).getInst())[1] - y))
    report(f"{net.getName()} is full, so the change takes it from {chosen.getName()}")
    return chosen


def split_scan_load(net):
    # Free a place on a full net: its scan data load moves behind a spare
    # buffer, which the change then shares
    scan_loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD"]
    if not scan_loads:
        fail(f"every net of the buffer tree of {net.getName()} has {fanout_limit} loads, and none is a scan load")
    scan_load = scan_loads[0]
    buffer = take("buf", [centre(scan_load.getInst())] + net_points(net))
    shared = odb.dbNet_create(block, f"eco_buffer_net_{len(used)}")
    rewire(buffer.findITerm("A"), net)
    buffer.findITerm("X").connect(shared)
    touch(shared)
    rewire(scan_load, shared)
    report(f"{net.getName()} is full, so {scan_load.getInst().getName()}/SCD and the change share {buffer.getName()}")
    return shared


def gate(kind, net_name, pins, toward=(), near=()):
    # One gate of the change on a spare, its output on a new net, taken near its sources and loads, or near the
    # given points alone
    sources = {pin: tap(net) for pin, net in pins.items()}
    points = list(near) or [point for net in sources.values() for point in net_points(net)] + list(toward)
    spare = take(kind, points)
    for pin, net in sources.items():
        rewire(spare.findITerm(pin), net)
    output = [iterm for iterm in spare.getITerms() if iterm.isOutputSignal()][0]
    if output.getNet() is not None:
        fail(f"{spare.getName()} output is already connected")
    net = odb.dbNet_create(block, net_name)
    output.connect(net)
    touch(net)
    return net


# Start incremental global routing before the netlist changes. The fill
# stays, because no cell moves.
design.evalTclString("set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer")
design.evalTclString("global_route -start_incremental")

# Read the registers that the slot needs
advance_north = flop_output("u_advance.advance_north")
read_valid = flop_output("u_advance.weight_read_valid")
read_first = find_inst("u_advance.weight_read_first$_*", flop=True)
frame_start = flop_output("u_advance.frame_start")
read_buffer = flop_output("u_advance.read_buffer")
early_valid = flop_output("u_advance.early_valid")
pending_flop = find_inst("u_parser.weight_pending$_*", flop=True)
pending = pin_net(pending_flop, "Q")
macro_high = flop_output("u_parser.weight_macro[1]")
stage_valid = [flop_output(f"u_advance.weight_stage_valid[{index}]") for index in range(3)]
buffer_full = [flop_output(f"u_corner_turn.buffer_full[{index}]") for index in range(2)]
element = [find_net(f"u_advance.stage3_element[{index}]") for index in range(5)]
stage_pass = find_net("u_advance.stage3_pass")
channel = [find_net(f"u_advance.stage3_channel[{index}]") for index in range(2)]
weight_address = [flop_output(f"u_parser.weight_address[{index}]") for index in range(9)]
early_address = [flop_output(f"u_advance.early_address[{index}]") for index in range(9)]

# Group-start register on the spare flop nearest the weight read stage. The
# register has no reset, so its reset pin moves to a free spare inverter,
# whose input sits on the island's tie and whose output is high.
group_start_low = gate("nor4", "u_advance.eco_group_start_low",
                       {"A": element[0], "B": element[1], "C": element[2], "D": element[3]})
group_start_high = gate("nor4", "u_advance.eco_group_start_high",
                        {"A": element[4], "B": stage_pass, "C": channel[0], "D": channel[1]})
group_start_inverted = gate("nand2", "u_advance.eco_group_start_inverted",
                            {"A": group_start_low, "B": group_start_high})
group_start = gate("inv", "u_advance.eco_group_start", {"A": group_start_inverted})
group_register = take("sdfrbpq", [centre(read_first)])
group_output = pin_net(group_register, "Q")
group_next = gate("mux2", "u_advance.eco_group_next",
                  {"A0": group_output, "A1": group_start, "S": advance_north}, toward=[centre(group_register)])
rewire(group_register.findITerm("D"), group_next)
reset_high = take("inv", [centre(group_register)])
reset_high_net = odb.dbNet_create(block, "u_advance.eco_group_reset_high")
reset_high.findITerm("Y").connect(reset_high_net)
touch(reset_high_net)
rewire(group_register.findITerm("RESET_B"), reset_high_net)
report(f"group register on {group_register.getName()}, clocked by {pin_net(group_register, 'CLK').getName()}, "
       f"reset pin held high by {reset_high.getName()}")

# Group slot, active low
group_slot_low = gate("nand3", "u_advance.eco_group_slot_low",
                      {"A": advance_north, "B": read_valid, "C": group_output})

# Idle slot, active low: a frame start with nothing to read and nothing in flight
read_full = gate("mux2", "u_advance.read_full",
                 {"A0": buffer_full[0], "A1": buffer_full[1], "S": read_buffer})
read_space = gate("inv", "u_advance.eco_read_space", {"A": read_full})
idle_pipeline = gate("nor4", "u_advance.eco_idle_pipeline",
                     {"A": stage_valid[0], "B": stage_valid[1], "C": stage_valid[2], "D": read_valid})
idle_slot_low = gate("nand3", "u_advance.eco_idle_slot_low",
                     {"A": frame_start, "B": read_space, "C": idle_pipeline})

# Early word: a word for macro 0 or 1 at the held early address. The
# compare is kept shallow, because the pending address reaches the
# macros' enables through it in the same cycle. The low bits compare by
# XOR into a NOR, the high bits by XNOR into a NAND, which share the
# islands' XOR and XNOR spares evenly.
differ = [gate("xor2", f"u_advance.eco_early_differ_{index}",
               {"A": weight_address[index], "B": early_address[index]}) for index in range(4)]
equal = [gate("xnor2", f"u_advance.eco_early_equal_{index}",
              {"A": weight_address[index], "B": early_address[index]}) for index in range(4, 9)]
same_low = gate("nor4", "u_advance.eco_early_same_low",
                {"A": differ[0], "B": differ[1], "C": differ[2], "D": differ[3]})
same_high_inverted = gate("nand4", "u_advance.eco_early_same_high_inverted",
                          {"A": equal[0], "B": equal[1], "C": equal[2], "D": equal[3]})
held_high = gate("nor2", "u_advance.eco_early_held_high", {"A": macro_high, "B": same_high_inverted})
early_word_inverted = gate("nand4", "u_advance.eco_early_word_inverted",
                           {"A": same_low, "B": equal[4], "C": early_valid, "D": held_high})
early_word = gate("inv", "u_advance.early_word", {"A": early_word_inverted})

# Move the write-enable logic from the pending flag to the gated one.
# Only loads whose logic reaches a weight macro's write enable move; the
# parser's own use of the flag stays.
write_enables = set()
for inst in block.getInsts():
    if fnmatch.fnmatchcase(inst.getName(), "u_weight_store.u_wt_ram?.u_macro"):
        write_enables.add((inst.getName(), "A_WEN"))
if len(write_enables) != 4:
    fail(f"found {len(write_enables)} weight macros, expected 4")
enable_loads = []
for iterm in list(pending.getITerms()):
    inst = iterm.getInst()
    if not iterm.isInputSignal() or is_sequential(inst) or spare_name.match(inst.getName()):
        continue
    following = [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
    if any(reaches(net, write_enables) for net in following):
        enable_loads.append(iterm)
if not enable_loads:
    fail("no load of the pending flag reaches a weight macro's write enable")
load_points = [centre(iterm.getInst()) for iterm in enable_loads]

# Open the slot and gate the pending word with it
slot_open = gate("nand2", "u_advance.slot_open", {"A": group_slot_low, "B": idle_slot_low}, toward=load_points)
pending_slot_inverted = gate("nand2", "u_advance.eco_pending_slot_inverted",
                             {"A": pending, "B": slot_open}, toward=load_points)
pending_slot = gate("inv", "u_advance.eco_pending_slot", {"A": pending_slot_inverted}, toward=load_points)
for iterm in enable_loads:
    rewire(iterm, pending_slot)
report("pending flag moved to the slot at "
       + ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in enable_loads))

# Read pair 0 again when the slot rewrites the early word: the written
# macro passes the new word through, and the access stage captures it.
# The read comes from registers that change only at clock edges, so it
# takes the scan gate but not the core reset gate. A spare buffer drives
# its long wire to the macros, and the ORs stand behind the macros' hold
# cells, which the new path does not need, on the spares nearest the pins,
# so that the hold cells keep a short load.
scan_enable = block.findBTerm("scan_en").getNet()
group_slot = gate("inv", "u_advance.group_slot", {"A": group_slot_low})
rewrite_low = gate("nand3", "u_advance.eco_early_rewrite_low",
                   {"A": pending, "B": early_word, "C": group_slot})
reread_near = gate("nor2", "u_advance.eco_weight_reread_near", {"A": rewrite_low, "B": scan_enable})
reread = gate("buf", "u_advance.weight_reread", {"A": reread_near})


def or_into(pins, extra, name):
    # One OR for each net that the pins share
    by_net = {}
    for pin in pins:
        by_net.setdefault(pin.getNet().getName(), []).append(pin)
    for index, (net_name, group) in enumerate(sorted(by_net.items())):
        points = [centre(pin.getInst()) for pin in group]
        either_low = gate("nor2", f"{name}_low_{index}", {"A": group[0].getNet(), "B": extra}, near=points)
        either = gate("inv", f"{name}_{index}", {"A": either_low}, near=points)
        for pin in group:
            rewire(pin, either)
        report(f"{net_name} or the rewrite read at "
               + ", ".join(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in group))


pair0_macros = [find_inst(f"u_weight_store.u_wt_ram{index}.u_macro") for index in range(2)]
or_into([macro.findITerm(pin) for macro in pair0_macros for pin in ("A_REN", "A_MEN")], reread,
        "u_weight_store.eco_pair0_enable")
access_flop = find_inst("u_weight_store.access_read_north$_*", flop=True)
or_into([access_flop.findITerm("D")], reread, "u_weight_store.eco_access_read_north")

# Revision field of status word 1: bit 16 falls and bit 17 rises
reply_active = flop_output("u_out_fifo.reply_active")
reply_index = [flop_output(f"u_out_fifo.reply_index[{index}]") for index in range(2)]
fifo_macro = find_inst("u_out_fifo.u_out_fifo_ram.u_macro")


def input_ahead_of_hold(pin):
    # Gate ahead of the pin's hold cell, so the new path keeps its delay
    driver = driver_of(pin.getNet())
    if driver is not None and driver.getInst().getMaster().getName().startswith("sg13g2_dlygate"):
        return driver.getInst().findITerm("A")
    return pin


def data_input(bit):
    pin = input_ahead_of_hold(fifo_macro.findITerm(f"A_DIN[{bit}]"))
    report(f"revision bit {bit} gated at {pin.getInst().getName()}/{pin.getMTerm().getName()}")
    return pin


bit16_pin = data_input(16)
bit17_pin = data_input(17)
bit16 = bit16_pin.getNet()
bit17 = bit17_pin.getNet()
revision_points = [centre(bit16_pin.getInst()), centre(bit17_pin.getInst())]
index_high_inverted = gate("inv", "u_out_fifo.eco_reply_index_high_inverted", {"A": reply_index[1]})
word1_low = gate("nand3", "u_out_fifo.eco_reply_word1_low",
                 {"A": index_high_inverted, "B": reply_active, "C": reply_index[0]}, toward=revision_points)
bit16_inverted = gate("nand2", "u_out_fifo.eco_revision_bit16_inverted", {"A": bit16, "B": word1_low})
bit16_gated = gate("inv", "u_out_fifo.eco_revision_bit16", {"A": bit16_inverted}, toward=[revision_points[0]])
bit17_inverted = gate("inv", "u_out_fifo.eco_revision_bit17_inverted", {"A": bit17})
bit17_gated = gate("nand2", "u_out_fifo.eco_revision_bit17", {"A": bit17_inverted, "B": word1_low},
                   toward=[revision_points[1]])
rewire(bit16_pin, bit16_gated)
rewire(bit17_pin, bit17_gated)

# Keep the used spares out of later repair, and list them
for spare, (x, y) in used:
    if spare.findITerm("CLK") is None:
        spare.setDoNotTouch(True)
    spare_x, spare_y = centre(spare)
    report(f"used {spare.getName()} ({spare.getMaster().getName()}) at {spare_x / micron:.2f} {spare_y / micron:.2f}, "
           f"{math.hypot(spare_x - x, spare_y - y) / micron:.1f} um from its pins' centre")
report(f"{len(used)} spares used, no cell added or moved")

# Route the touched nets again
for net in touched.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
report(f"{len(touched)} nets to route")
design.evalTclString("global_route -end_incremental")
design.evalTclString(f"set_thread_count $::env(ROUTE_THREADS)")
design.evalTclString("detailed_route -droute_end_iter $route_iterations "
                     f"-output_drc {flow_dir}/reports/eco_drc.rpt -verbose 1")



def antenna_violations(report_file):
    # Violating nets of the report, each with the first gate pin that breaks the rule
    design.evalTclString(f"check_antennas -report_file {report_file}")
    found = {}
    net_name = pin_name = None
    with open(report_file) as lines:
        for line in lines:
            words = line.split()
            if line.startswith("Net:"):
                net_name = words[1]
            elif words[:1] == ["Pin:"]:
                pin_name = words[1]
            elif "(VIOLATED)" in line and net_name and net_name not in found:
                found[net_name] = pin_name
    return found


# Antennas: a metal-only change may not add a diode cell, so each violating
# net takes the nearest free spare diode and is routed again
antenna_rounds = int(setting("antenna_rounds"))
for round_number in range(antenna_rounds + 1):
    violations = antenna_violations(f"{flow_dir}/reports/antenna_eco.txt")
    if not violations or round_number == antenna_rounds:
        break
    design.evalTclString("global_route -start_incremental")
    for net_name, pin_name in violations.items():
        net = block.findNet(net_name)
        gate_inst = block.findInst(pin_name.rsplit("/", 1)[0]) if pin_name else None
        diode = take("antennanp", [centre(gate_inst)] if gate_inst else net_points(net))
        tie_net = diode.findITerm("A").getNet()
        rewire(diode.findITerm("A"), net)
        diode.setDoNotTouch(True)
        for rerouted in (net, tie_net):
            if rerouted.getWire() is not None:
                odb.dbWire_destroy(rerouted.getWire())
        report(f"antenna on {net_name} at {pin_name}: {diode.getName()} connected")
    design.evalTclString("global_route -end_incremental")
    design.evalTclString("detailed_route -droute_end_iter $route_iterations "
                         f"-output_drc {flow_dir}/reports/eco_drc.rpt -verbose 1")
if violations:
    fail(f"{len(violations)} antenna violations after {antenna_rounds} rounds, see {flow_dir}/reports/antenna_eco.txt")

design.evalTclString("global_connect")
design.evalTclString("check_placement -verbose")
design.evalTclString(f"write_db {flow_dir}/11_eco.odb")
report(f"wrote {flow_dir}/11_eco.odb")
