#!/usr/bin/env python3
"""Power breakdown by unit and class"""

import collections
import csv
import json
import re
import sys

CLOCK_PERIOD_NS = 8.333
UNIT_NAMES = {"u_parser": "input parser", "u_advance": "advance control", "u_out_fifo": "output"}


def unit_of(name):
    """The unit that an instance's name places it in, or None."""
    if name.startswith("spare_") or name.startswith("clock_leaf_spare"):
        return "spare cells"
    match = re.match(r"g_lane\[\d+\]\.u_lane", name)
    if match:
        return "lanes"
    match = re.match(r"(u_[a-z_]+?)(\.|\[|\$|$)", name)
    if match:
        unit = match.group(1)
        if unit.endswith("_reset_sync"):
            return "reset synchronizers"
        return UNIT_NAMES.get(unit, unit[2:].replace("_", " "))
    if name.startswith(("scan_", "input", "output")):
        return "ports and scan"
    return None


def read_activity(path):
    """Pin name -> (toggles per second, probability of 1)."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit("power_breakdown: no activity read from " + path)
    return activity


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: power_breakdown.py SIGNOFF_DIR NETLIST_TSV OUTPUT_TXT")
    signoff_dir, netlist_path, output_path = sys.argv[1:]
    report = json.load(open(signoff_dir + "/report.json"))
    figures = report["figures"]

    power = {}
    for row in csv.DictReader(open(signoff_dir + "/power/instances.tsv"), delimiter="\t"):
        power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]))
    if not power:
        raise SystemExit("power_breakdown: empty power table")
    activity = read_activity(signoff_dir + "/activity/activity.tcl")

    # Connectivity
    masters = {}
    outputs = collections.defaultdict(list)   # instance -> nets it drives
    inputs = collections.defaultdict(list)    # instance -> (pin, net)
    drivers = {}                               # net -> instance
    loads = collections.defaultdict(list)      # net -> (instance, pin)
    net_type = {}
    for line in open(netlist_path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise SystemExit("power_breakdown: unparsed netlist line: " + line)
        inst, master, pin, direction, net, kind = fields
        masters[inst] = master
        net_type[net] = kind
        if direction == "out":
            outputs[inst].append(net)
            drivers[net] = inst
        elif direction == "in":
            inputs[inst].append((pin, net))
            loads[net].append((inst, pin))
    if not masters:
        raise SystemExit("power_breakdown: empty netlist")

    # Check that the power table and the netlist hold the same cells
    unpowered = [inst for inst in masters if inst not in power]
    if unpowered:
        raise SystemExit("power_breakdown: %d instances of the netlist have no power row, %s first" % (len(unpowered), unpowered[0]))

    def is_flop(inst):
        return "sdfrbpq" in masters.get(inst, "")

    def is_macro(inst):
        return masters.get(inst, "").startswith("RM_")

    def is_gate(inst):
        return "lgcp" in masters.get(inst, "")

    def is_dummy(inst):
        return inst.startswith("clkload")

    def drives_clock(inst):
        return any(net_type.get(net) == "CLOCK" for net in outputs[inst])

    # Classes
    cls = {}
    for inst in power:
        if inst.startswith("FILLER"):
            cls[inst] = "filler"
        elif is_flop(inst):
            cls[inst] = "sequential"
        elif is_macro(inst):
            cls[inst] = "macro"
        elif is_gate(inst) or is_dummy(inst) or drives_clock(inst):
            cls[inst] = "clock"
        else:
            cls[inst] = "combinational"

    # Units of registers, macros and gates by name
    unit = {}
    for inst in power:
        if cls[inst] in ("sequential", "macro") or is_gate(inst):
            unit[inst] = unit_of(inst) or "other"

    # Clock cells: the unit of every register below
    def clock_sinks(inst, seen):
        found = set()
        for net in outputs[inst]:
            for load, pin in loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                if is_flop(load) or is_macro(load):
                    found.add(unit[load])
                elif cls.get(load) == "clock":
                    found |= clock_sinks(load, seen)
        return found

    for inst in power:
        if cls[inst] == "clock" and not is_gate(inst):
            if inst.startswith("clock_leaf_spare"):
                unit[inst] = "spare cells"
                continue
            below = clock_sinks(inst, set())
            unit[inst] = below.pop() if len(below) == 1 else "clock trunk"
        elif cls[inst] == "clock":
            # a gate's own power goes with its unit by name
            pass

    # Combinational cells: nearest register or macro forward, by a
    # breadth-first search backwards from their inputs
    queue = collections.deque()
    for inst in power:
        if cls[inst] in ("sequential", "macro"):
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        for pin, net in inputs[inst]:
            driver = drivers.get(net)
            if driver is None or driver in unit or cls.get(driver) != "combinational":
                continue
            unit[driver] = unit[inst]
            queue.append(driver)
    for inst in power:
        if inst not in unit:
            named = unit_of(inst)
            unit[inst] = named if named else "ports and scan"

    # Table by unit and class
    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0.0]))
    counts = collections.Counter()
    total = [0.0, 0.0, 0.0]
    for inst, (cell, internal, switching, leakage) in power.items():
        if cls[inst] == "filler":
            if internal + switching + leakage > 0:
                raise SystemExit("power_breakdown: filler with power: " + inst)
            continue
        row = table[unit[inst]][cls[inst]]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
        counts[unit[inst]] += 1
        total[0] += internal
        total[1] += switching
        total[2] += leakage
    total_mw = sum(total) * 1e3
    if abs(total_mw - figures["power_mw"]) > 0.01:
        raise SystemExit("power_breakdown: rows sum to %.3f mW, sign-off gives %.3f" % (total_mw, figures["power_mw"]))
    for name in ("clock", "sequential", "combinational", "macro"):
        summed = sum(sum(table[u][name]) for u in table) * 1e3
        if abs(summed - figures[name + "_power_mw"]) > 0.01:
            raise SystemExit("power_breakdown: %s sums to %.3f mW, sign-off gives %.3f" % (name, summed, figures[name + "_power_mw"]))

    out = []
    out.append("Power breakdown of %s: %.2f mW on the sustained workload (%.1f us)" % (
        report.get("name", signoff_dir), figures["power_mw"], figures["workload_ns"] / 1e3))
    out.append("internal %.2f, switching %.2f, leakage %.3f mW" % (total[0] * 1e3, total[1] * 1e3, total[2] * 1e3))
    out.append("")
    out.append("By unit and class, mW")
    header = "%-22s %6s %8s %8s %8s %8s %8s %8s %8s" % (
        "unit", "cells", "clock", "seq", "comb", "macro", "internal", "switch", "total")
    out.append(header)
    classes = ("clock", "sequential", "combinational", "macro")
    for name in sorted(table, key=lambda u: -sum(sum(v) for v in table[u].values())):
        rows = table[name]
        cells = [sum(rows[c]) * 1e3 for c in classes]
        internal = sum(rows[c][0] for c in classes) * 1e3
        switching = sum(rows[c][1] for c in classes) * 1e3
        out.append("%-22s %6d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" % (
            name, counts[name], *cells, internal, switching, sum(cells)))
    sums = [sum(sum(table[u][c]) for u in table) * 1e3 for c in classes]
    out.append("%-22s %6d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" % (
        "total", sum(counts.values()), *sums, total[0] * 1e3, total[1] * 1e3, total_mw))
    out.append("")

    # Clock network by kind
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for inst, (cell, internal, switching, leakage) in power.items():
        if cls[inst] != "clock":
            continue
        if is_gate(inst):
            kind = "clock gates"
        elif is_dummy(inst):
            kind = "dummy loads"
        elif any(is_flop(load) for net in outputs[inst] for load, pin in loads[net]):
            kind = "leaf buffers"
        elif any(is_macro(load) for net in outputs[inst] for load, pin in loads[net]):
            kind = "macro clock buffers"
        else:
            kind = "buffers above the leaves"
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching + leakage
        entry[3][cell] += 1
    out.append("Clock network by kind, mW (a net's switching power is its driver's)")
    out.append("%-26s %6s %8s %8s %8s  cells" % ("kind", "count", "internal", "switch", "total"))
    for kind, (count, internal, switching, masters_used) in sorted(kinds.items(), key=lambda kv: -(kv[1][1] + kv[1][2])):
        out.append("%-26s %6d %8.2f %8.2f %8.2f  %s" % (
            kind, count, internal * 1e3, switching * 1e3, (internal + switching) * 1e3,
            ", ".join("%s %d" % (m.replace("sg13g2_", ""), n) for m, n in masters_used.most_common())))
    out.append("")

    # Flops: clock-pin against Q activity
    clock_rate = 2e9 / CLOCK_PERIOD_NS    # toggles per second of a free-running core_clk pin
    registers = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    per_unit = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    missing = 0
    for inst, (cell, internal, switching, leakage) in power.items():
        if cls[inst] != "sequential":
            continue
        clock = activity.get(inst + ".CLK")
        q = activity.get(inst + ".Q")
        if clock is None or q is None:
            missing += 1
            continue
        clocked = clock[0] > 0
        # Q changes per clock cycle: Q toggles / (CLK toggles / 2)
        changes = q[0] / (clock[0] / 2) if clocked else 0.0
        idle = clocked and changes < 0.01
        register = re.sub(r"\[\d+\](?=[^\[]*$)", "", inst.split("$")[0])
        register = re.sub(r"g_lane\[\d+\]", "g_lane[*]", register)
        entry = registers[register]
        entry[0] += 1
        entry[1] += 1 if idle else 0
        entry[2] += internal
        entry[3] += internal if idle else 0.0
        entry[4] += clock[0] / clock_rate
        slot = per_unit[unit[inst]]
        slot[0] += 1
        slot[1] += 1 if clock[0] >= 0.99 * clock_rate else 0
        slot[2] += 1 if idle else 0
        slot[3] += internal
        slot[4] += internal if idle else 0.0
    if missing:
        raise SystemExit("power_breakdown: %d flops without clock or Q activity" % missing)
    out.append("Flops by unit: clocked on every cycle, and idle (Q changes in under 1% of clocked cycles)")
    out.append("%-22s %6s %10s %6s %10s %10s" % ("unit", "flops", "every-cyc", "idle", "int mW", "idle mW"))
    for name, (flops, free, idle, internal, idle_internal) in sorted(per_unit.items(), key=lambda kv: -kv[1][3]):
        out.append("%-22s %6d %10d %6d %10.2f %10.2f" % (name, flops, free, idle, internal * 1e3, idle_internal * 1e3))
    out.append("")
    out.append("Registers with the most internal power in idle flops (bits summed over copies)")
    out.append("%-52s %5s %5s %8s %8s %7s" % ("register", "bits", "idle", "int mW", "idle mW", "clk/cyc"))
    for name, (bits, idle, internal, idle_internal, rate) in sorted(registers.items(), key=lambda kv: -kv[1][3])[:25]:
        out.append("%-52s %5d %5d %8.3f %8.3f %7.2f" % (name[:52], bits, idle, internal * 1e3, idle_internal * 1e3, rate / bits))
    out.append("")

    # SRAM enables
    out.append("SRAMs: fraction of cycles with each enable high, and power")
    out.append("%-36s %6s %6s %6s %8s" % ("macro", "MEN", "REN", "WEN", "mW"))
    for inst, (cell, internal, switching, leakage) in sorted(power.items()):
        if cls[inst] != "macro":
            continue
        fields = []
        for pin in ("MEN", "REN", "WEN"):
            value = activity.get(inst + ".A_" + pin) or activity.get(inst + ".B_" + pin)
            if pin == "REN" and inst + ".B_REN" in activity:
                value = activity[inst + ".B_REN"]
            fields.append("%6.3f" % value[1] if value else "%6s" % "-")
        out.append("%-36s %s %8.3f" % (inst, " ".join(fields), (internal + switching + leakage) * 1e3))
    out.append("")

    # Cells above the smallest drive outside the clock network
    drive = collections.defaultdict(lambda: [0, 0.0])
    for inst, (cell, internal, switching, leakage) in power.items():
        if cls[inst] != "combinational":
            continue
        match = re.search(r"_(\d+)$", cell)
        strength = int(match.group(1)) if match else 1
        key = "drive 1" if strength == 1 else "drive %d" % strength
        drive[key][0] += 1
        drive[key][1] += internal + switching + leakage
    out.append("Combinational cells by drive strength")
    for key in sorted(drive, key=lambda k: int(k.split()[1])):
        out.append("%-10s %6d cells %8.2f mW" % (key, drive[key][0], drive[key][1] * 1e3))
    open(output_path, "w").write("\n".join(out) + "\n")
    print("power breakdown: %.2f mW in %d units, written to %s" % (total_mw, len(table), output_path))


if __name__ == "__main__":
    main()
