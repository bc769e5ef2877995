#!/usr/bin/env python3
"""Summarise a timer's setup report (report_checks -format full_clock_expanded)
into one short block per path: slack, start and end, the launch clock
arrival, the start's clock-to-output or access time, the logic and wire
after it, the capture clock arrival, setup, uncertainty and reconvergence
credit, the launch clock path in short (its cells, and the tree builder's
balancing buffers, named delaybuf_*), and every data stage of 0.1 ns or more.

    worst_paths.py REPORT OUTPUT [--title TEXT]

Fails on a report with no path, on a path whose sections it cannot find,
and on a path whose parts do not add up to its slack within 2 ps.
"""
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
VALUE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def parse(block, index):
    lines = block.splitlines()
    start = end = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].split("(")[0].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].split("(")[0].strip()
    slack_line = [line for line in lines if line.strip().endswith(("slack (VIOLATED)", "slack (MET)"))]
    if not start or not end or len(slack_line) != 1:
        fail(f"path {index}: no startpoint, endpoint or slack line")
    slack = float(slack_line[0].split()[0])

    # Split at the data arrival line: launch side above, capture side below
    arrival_at = [i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    if not arrival_at:
        fail(f"path {index}: no data arrival line")
    launch_rows, capture_rows = [], []
    for i, line in enumerate(lines):
        match = ROW.match(line)
        if not match:
            continue
        delay, time, _, pin, cell = match.groups()
        row = (float(delay), float(time), pin, cell or "")
        (launch_rows if i < arrival_at[0] else capture_rows).append(row)
    arrival = float(lines[arrival_at[0]].split()[0])

    # Launch: the start's clock pin, then its output
    start_rows = [k for k, row in enumerate(launch_rows) if row[2].rsplit("/", 1)[0] == start]
    if len(start_rows) < 2 and not start.endswith(")"):
        # A port start has one row only
        start_rows = [k for k, row in enumerate(launch_rows) if row[2] == start]
    if not start_rows:
        fail(f"path {index}: startpoint {start} not among the launch rows")
    if len(start_rows) >= 2:
        clock_row, output_row = start_rows[0], start_rows[1]
        launch_clock = launch_rows[clock_row][1]
        start_delay = launch_rows[output_row][1] - launch_clock
        logic_rows = launch_rows[output_row + 1:]
        logic_start = launch_rows[output_row][1]
    else:
        launch_clock = 0.0
        start_delay = launch_rows[start_rows[0]][1]
        logic_rows = launch_rows[start_rows[0] + 1:]
        logic_start = launch_rows[start_rows[0]][1]
    logic = arrival - logic_start
    cells = sum(1 for row in logic_rows if row[3] and not row[2].endswith(("/D", "/A", "/B")) and row[0] > 0)

    # Capture: the edge, the endpoint's clock pin, then the adjustments
    edge = None
    capture_clock = None
    adjust = {}
    for line in lines[arrival_at[0] + 1:]:
        if line.strip().endswith("data required time") and "required" not in adjust:
            adjust["required"] = float(line.split()[0])
            continue
        match = VALUE.match(line)
        if not match:
            continue
        value, _, what = match.groups()
        if re.match(r"clock \S+ \(rise edge\)", what) or re.match(r"clock \S+ \(fall edge\)", what):
            edge = float(value) if edge is None else edge
        elif what.startswith("clock uncertainty"):
            adjust["uncertainty"] = -float(value)
        elif what.startswith("clock reconvergence pessimism"):
            adjust["crpr"] = float(value)
        elif what.startswith("library setup time") or what.startswith("library recovery time"):
            adjust["setup"] = -float(value)
    end_instance = end.rsplit("/", 1)[0] if "/" in end else end
    clock_pins = [row for row in capture_rows if row[2].rsplit("/", 1)[0] == end_instance]
    if edge is None or "setup" not in adjust or "required" not in adjust:
        fail(f"path {index}: no capture edge, setup time or required time")
    if clock_pins:
        capture_clock = clock_pins[0][1] - edge
    elif capture_rows:
        capture_clock = capture_rows[-1][1] - edge
    else:
        capture_clock = 0.0

    required = adjust["required"]
    check = required - arrival
    if abs(check - slack) > 0.002:
        fail(f"path {index}: required {required:.3f} less arrival {arrival:.3f} is {check:.3f}, not the slack {slack:.3f}")

    # Data stages of 0.1 ns or more, and the launch clock path in short:
    # its buffers and the delay in the tree builder's balancing buffers
    stages = []
    previous = None
    clock_part = launch_rows[:start_rows[0]] if len(start_rows) >= 2 else []
    for k, (delay, time, pin, cell) in enumerate(launch_rows):
        if k >= len(clock_part) and previous is not None and time - previous >= 0.1:
            stages.append(f"{pin} {cell or 'wire'} {time - previous:.3f}")
        previous = time
    balancing = [row for row in clock_part if row[2].startswith("delaybuf_")]
    clock_note = (f"launch clock path: {len([r for r in clock_part if r[3]])} cells, {len(balancing)} of them"
                  f" balancing buffers ({sum(r[0] for r in balancing):.3f} ns)") if clock_part else ""
    return {
        "start": start, "end": end, "slack": slack, "launch": launch_clock, "start_delay": start_delay,
        "logic": logic, "cells": cells, "capture": capture_clock, "setup": adjust["setup"],
        "uncertainty": adjust.get("uncertainty", 0.0), "crpr": adjust.get("crpr", 0.0), "stages": stages,
        "clock_note": clock_note,
    }


def main():
    if len(sys.argv) < 3:
        fail("usage: worst_paths.py REPORT OUTPUT [--title TEXT]")
    text = open(sys.argv[1]).read()
    title = sys.argv[sys.argv.index("--title") + 1] if "--title" in sys.argv else sys.argv[1]
    blocks = ["Startpoint:" + part for part in text.split("Startpoint:")[1:]]
    if not blocks:
        fail(f"{sys.argv[1]} holds no path")
    paths = [parse(block, index + 1) for index, block in enumerate(blocks)]
    with open(sys.argv[2], "w") as out:
        out.write(f"# {title}\n")
        out.write("# Generated by scripts/worst_paths.py from the timer's full_clock_expanded report.\n")
        out.write("# Per path, in ns: launch clock arrival at the start, its clock-to-output (access for an SRAM),\n")
        out.write("# logic and wire after it, capture clock arrival, setup, uncertainty and reconvergence credit;\n")
        out.write("# then the launch clock path in short and the data stages of 0.1 ns or more.\n")
        for index, path in enumerate(paths, 1):
            out.write(f"{index:2d} slack {path['slack']:.3f}  {path['start']} -> {path['end']}\n")
            out.write(f"   launch {path['launch']:.3f}  clk-to-out {path['start_delay']:.3f}  logic+wire {path['logic']:.3f}"
                      f"  capture {path['capture']:.3f}  setup {path['setup']:.3f}  uncertainty {path['uncertainty']:.3f}"
                      f"  crpr {path['crpr']:.3f}\n")
            if path["clock_note"]:
                out.write(f"     {path['clock_note']}\n")
            for stage in path["stages"]:
                out.write(f"     {stage}\n")
    print(f"worst_paths: {len(paths)} paths written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
