# Hand-off view check
import argparse
import difflib
import os
import re
import shutil
import sys

import klayout.db

import check_antenna

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "func133", "shift"]
CLOCK_PERIODS = {
    "func": {"core_clk": 8.333, "out_clk": 10.0},
    "func133": {"core_clk": 7.5, "out_clk": 10.0},
    "shift": {"core_clk": 20.0, "out_clk": 20.0},
}

# The 133 MHz grade is the 120 MHz part's mode with its own clock periods
PERIOD_VARIANTS = {"func133": "func"}

CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
SUPPLIES = {"VDD": "power", "VSS": "ground"}
SUPPLY_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
PORT_LIMITS = {"input": "max_transition", "output": "max_capacitance"}
TOP = "fdu"
LENGTH_TOLERANCE_UM = 0.001
PERIOD_TOLERANCE_NS = 0.0005


def view_names():
    names = ["fdu.gds", "fdu.lef", "fdu.v", "fdu_pg.v"]
    names += [f"fdu_{mode}.sdc" for mode in MODES]
    names += [f"fdu_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    names += [f"fdu_{corner}.spef" for corner in CORNERS]
    return names


class ParseError(Exception):
    pass


# LEF: outline and pins of the block's macro
def read_lef(path):
    size = None
    pins = {}
    supplies = {}
    macro = None
    pin = None
    direction = use = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != TOP:
                continue
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise ParseError(f"{path}:{number}: unreadable SIZE")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if direction is None:
                    raise ParseError(f"{path}:{number}: pin {pin} has no direction")
                if use in ("POWER", "GROUND"):
                    supplies[pin] = use.lower()
                else:
                    pins[pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == TOP:
                macro = None
    if size is None:
        raise ParseError(f"{path}: no MACRO {TOP} with a SIZE")
    return size, pins, supplies


# DEF: die outline in um
def read_def_die(path):
    units = None
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) != 2:
                    raise ParseError(f"{path}: DIEAREA is not a rectangle after UNITS: {line.strip()}")
                (x0, y0), (x1, y1) = points
                return (x1 - x0) / units, (y1 - y0) / units
            elif words and words[0] == "COMPONENTS":
                break
    raise ParseError(f"{path}: no DIEAREA")


# Liberty: a tree of groups, attributes and complex attributes, line by line
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.repeated = []
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    root = Group("root", "")
    stack = [root]
    group_line = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
    attribute_line = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
    complex_line = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            text = line.strip()
            if not text:
                continue
            if text == "}":
                if len(stack) == 1:
                    raise ParseError(f"{path}:{number}: unmatched brace")
                stack.pop()
                continue
            match = group_line.match(text)
            if match:
                group = Group(match.group(1), match.group(2))
                stack[-1].children.append(group)
                stack.append(group)
                continue
            match = complex_line.match(text)
            if match:
                stack[-1].complex[match.group(1)] = match.group(2)
                stack[-1].repeated.append((match.group(1), match.group(2)))
                continue
            match = attribute_line.match(text)
            if match:
                stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
                continue
            raise ParseError(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        raise ParseError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} library groups")
    cells = [cell for cell in libraries[0].find("cell") if cell.name == TOP]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells named {TOP}")
    return libraries[0], cells[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.children:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                if "direction" not in pin.attributes and "direction" in group.attributes:
                    pin.attributes["direction"] = group.attributes["direction"]
                pins[pin.name] = pin
    return pins


def first_value(group, table):
    tables = group.find(table)
    if len(tables) != 1 or "values" not in tables[0].complex:
        return None
    return float(tables[0].complex["values"].strip('"').split(",")[0])


# Verilog: the ports of module fdu, with each bus as its bits
def read_verilog_ports(path):
    ports = {}
    header = None
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            statement += line
            if ";" not in line:
                continue
            text = " ".join(statement.split())
            statement = ""
            if header is None:
                match = re.match(rf"^module {TOP} \((.*)\);$", text)
                if not match:
                    continue
                header = [name.strip() for name in match.group(1).split(",")]
                continue
            match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w,\s]+);$", text)
            if not match:
                break
            direction, high, low, names = match.groups()
            for name in [name.strip() for name in names.split(",")]:
                if high is None:
                    ports[name] = direction
                    continue
                first, last = sorted((int(high), int(low)))
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
    if header is None:
        raise ParseError(f"{path}: no module {TOP}")
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if declared != set(header):
        raise ParseError(f"{path}: header and declarations differ in {sorted(declared ^ set(header))}")
    return ports


# SDC: clocks as created
def read_sdc_clocks(path):
    clocks = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            if not line.startswith("create_clock"):
                continue
            match = re.match(r"^create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{[\d. ]+\})? \[get_ports \{(\S+)\}\]$", line.strip())
            if not match:
                raise ParseError(f"{path}:{number}: unparsed clock: {line.strip()}")
            name, period, port = match.groups()
            clocks[name] = (float(period), port)
    return clocks


# SPEF: design name, ports and the first nets
def read_spef(path):
    design = None
    names = {}
    ports = {}
    section = None
    nets = 0
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                nets += 1
                break
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = directions.get(words[1], words[1])
    return design, ports, nets


# SDC line with any clock period masked
def without_period(line):
    return re.sub(r"^(create_clock .*)-period [\d.]+ ", r"\1-period PERIOD ", line)


class Checker:
    def __init__(self, folder, definition):
        self.folder = folder
        self.definition = definition
        self.failures = []

    def fail(self, words):
        self.failures.append(words)
        print(f"handoff: FAIL {words}")

    def path(self, name):
        return os.path.join(self.folder, name)

    def compare(self, first_name, first, second_name, second):
        for name in sorted(set(first) | set(second)):
            if name not in second:
                self.fail(f"{name} is in {first_name} but not in {second_name}")
            elif name not in first:
                self.fail(f"{name} is in {second_name} but not in {first_name}")
            elif first[name] != second[name]:
                self.fail(f"{name} is {first[name]} in {first_name} but {second[name]} in {second_name}")

    def present(self):
        missing = 0
        for name in view_names():
            if not os.path.isfile(self.path(name)):
                self.fail(f"{name} is missing")
                missing += 1
            elif os.path.getsize(self.path(name)) == 0:
                self.fail(f"{name} is empty")
                missing += 1
        print(f"handoff: {len(view_names()) - missing} of {len(view_names())} views present and not empty")
        return missing == 0

    def layout(self):
        size, self.pins, supplies = read_lef(self.path("fdu.lef"))
        die = read_def_die(self.definition)
        print(f"handoff: LEF {len(self.pins)} signal pins, {size[0]} x {size[1]} um; DEF die {die[0]} x {die[1]} um")
        if any(abs(a - b) > LENGTH_TOLERANCE_UM for a, b in zip(size, die)):
            self.fail(f"LEF SIZE {size[0]} x {size[1]} um is not the DEF die {die[0]} x {die[1]} um")
        self.compare("the LEF's supplies", supplies, "the expected supplies", SUPPLIES)

        layout = klayout.db.Layout()
        layout.read(self.path("fdu.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        print(f"handoff: GDS top cells {', '.join(tops)}")
        if tops != [TOP]:
            self.fail(f"the GDS has top cells {tops}, not {TOP} alone")

        # Antenna figures of every signal pin
        check_antenna.check(self.path("fdu.lef"), self.definition, self.fail)

    def netlists(self):
        ports = read_verilog_ports(self.path("fdu.v"))
        print(f"handoff: fdu.v {len(ports)} ports")
        self.compare("fdu.lef", self.pins, "fdu.v", ports)
        powered = read_verilog_ports(self.path("fdu_pg.v"))
        print(f"handoff: fdu_pg.v {len(powered)} ports")
        expected = dict(ports, **{name: "inout" for name in SUPPLIES})
        self.compare("fdu.v with supplies", expected, "fdu_pg.v", powered)

    def models(self):
        corner_times = {}
        for mode in MODES:
            for corner in CORNERS:
                name = f"fdu_{mode}_{corner}.lib"
                library, cell = read_liberty(self.path(name))
                pins = liberty_pins(cell)

                # Library named after its mode and corner, which tells a swapped model
                if library.name != name[:-4]:
                    self.fail(f"{name} is library {library.name}, not {name[:-4]}")
                signals = {pin: group.attributes.get("direction") for pin, group in pins.items() if pin not in SUPPLIES}
                self.compare("fdu.lef", self.pins, name, signals)
                self.supplies(name, library, cell, pins)

                # Operating point of the corner
                voltage, temperature = CORNER_CONDITIONS[corner]
                found = (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan")))
                if found != (voltage, temperature):
                    self.fail(f"{name} is characterized at {found[0]} V and {found[1]} C, not {voltage} V and {temperature} C")

                # Clock pins and the arcs that refer to them
                counts = []
                for clock in CLOCK_PERIODS[mode]:
                    pin = pins.get(clock)
                    if pin is None or pin.attributes.get("clock") != "true" or pin.attributes.get("direction") != "input":
                        self.fail(f"{name} has no input clock pin {clock}")
                        continue
                    arcs = {"setup_rising": 0, "hold_rising": 0, "rising_edge": 0}
                    for other in pins.values():
                        for timing in other.find("timing"):
                            kind = timing.attributes.get("timing_type")
                            if timing.attributes.get("related_pin") == clock and kind in arcs:
                                arcs[kind] += 1
                                if kind == "rising_edge":
                                    corner_times.setdefault((mode, f"clock-to-output of {other.name}"), {})[corner] = first_value(timing, "cell_rise")
                    for kind, count in arcs.items():
                        if count == 0:
                            self.fail(f"{name} has no {kind} arc on {clock}")
                    insertion = None
                    for timing in pin.find("timing"):
                        if timing.attributes.get("timing_type") == "max_clock_tree_path":
                            insertion = first_value(timing, "cell_rise")
                            corner_times.setdefault((mode, f"insertion of {clock}"), {})[corner] = insertion
                    counts.append(f"{clock} {arcs['setup_rising']} setup, {arcs['hold_rising']} hold, "
                                  f"{arcs['rising_edge']} clock-to-output, insertion {insertion} ns")
                print(f"handoff: {name} {len(signals)} signal pins; {'; '.join(counts)}")

        # Each model from its own corner: slow over typical over fast
        for mode in MODES:
            compared = {what: times for (kind, what), times in sorted(corner_times.items()) if kind == mode}
            misses = []
            for what, times in compared.items():
                values = [times.get(corner) for corner in CORNERS]
                if None in values or not values[0] > values[1] > values[2]:
                    misses.append(f"{what} {values} ns")
            print(f"handoff: {mode} {len(compared)} clock-to-output and insertion times compared across corners")
            if misses:
                self.fail(f"{mode}: {len(misses)} times not in falling order from slow to fast, first {misses[0]}")

    # Supplies as pg_pin groups at the corner's voltage, and limits on every signal pin
    def supplies(self, name, library, cell, pins):
        corner = name[:-4].split("_")[-1]
        expected = {"VDD": CORNER_CONDITIONS[corner][0], "VSS": 0.0}
        for supply in SUPPLIES:
            if supply in pins:
                self.fail(f"{name} has {supply} as a plain pin")
        groups = {group.name: group for group in cell.find("pg_pin")}
        for supply, kind in SUPPLY_TYPES.items():
            group = groups.get(supply)
            if group is None:
                self.fail(f"{name} has no pg_pin {supply}")
            elif group.attributes.get("pg_type") != kind or group.attributes.get("voltage_name") != supply:
                self.fail(f"{name} has pg_pin {supply} of type {group.attributes.get('pg_type')} on "
                          f"{group.attributes.get('voltage_name')}, not {kind} on {supply}")
        maps = {}
        for key, value in library.repeated:
            if key == "voltage_map":
                supply, volts = [word.strip(' "') for word in value.split(",")]
                maps[supply] = float(volts)
        for supply, volts in expected.items():
            if supply not in maps:
                self.fail(f"{name} has no voltage_map for {supply}")
            elif abs(maps[supply] - volts) > 1e-6:
                self.fail(f"{name} maps {supply} to {maps[supply]} V, not {volts} V")

        ranges = {}
        for pin, group in sorted(pins.items()):
            if pin in SUPPLIES:
                continue
            for attribute, supply in (("related_power_pin", "VDD"), ("related_ground_pin", "VSS")):
                if group.attributes.get(attribute) != supply:
                    self.fail(f"{name} pin {pin} has {attribute} {group.attributes.get(attribute)}, not {supply}")
            limit = PORT_LIMITS.get(group.attributes.get("direction"))
            if limit is None:
                continue
            value = float(group.attributes.get(limit, "nan"))
            if not value > 0:
                self.fail(f"{name} pin {pin} has no {limit} above zero")
                continue
            ranges.setdefault(limit, []).append(value)
        listing = ", ".join(f"{limit} {min(values):.4f} to {max(values):.4f} over {len(values)} pins"
                            for limit, values in sorted(ranges.items()))
        print(f"handoff: {name} VDD {maps.get('VDD')} V, VSS {maps.get('VSS')} V; {listing}")

    def constraints(self):
        for mode in MODES:
            name = f"fdu_{mode}.sdc"
            clocks = read_sdc_clocks(self.path(name))
            expected = CLOCK_PERIODS[mode]
            listing = ", ".join(f"{clock} {period} ns" for clock, (period, _) in sorted(clocks.items()))
            print(f"handoff: {name} {listing}")
            for clock in sorted(set(clocks) | set(expected)):
                if clock not in expected:
                    self.fail(f"{name} creates {clock}, which the specification does not name")
                elif clock not in clocks:
                    self.fail(f"{name} does not create {clock}")
                else:
                    period, port = clocks[clock]
                    if abs(period - expected[clock]) > PERIOD_TOLERANCE_NS:
                        self.fail(f"{name} gives {clock} {period} ns, not {expected[clock]} ns")
                    if port != clock:
                        self.fail(f"{name} creates {clock} on port {port}")

        # Every other line as in the mode that the variant derives from
        for mode, reference in PERIOD_VARIANTS.items():
            name, other = f"fdu_{mode}.sdc", f"fdu_{reference}.sdc"
            with open(self.path(name)) as sdc:
                lines = [without_period(line) for line in sdc.read().split("\n")]
            with open(self.path(other)) as sdc:
                others = [without_period(line) for line in sdc.read().split("\n")]
            differences = [line for line in difflib.unified_diff(others, lines, lineterm="", n=0)
                           if line[:1] in "+-" and not line.startswith(("+++", "---"))]
            print(f"handoff: {name} against {other} apart from the periods, {len(differences)} lines differ")
            if differences:
                self.fail(f"{name} differs from {other} beyond the clock periods in {len(differences)} lines, first {differences[0]}")

    def parasitics(self):
        for corner in CORNERS:
            name = f"fdu_{corner}.spef"
            design, ports, nets = read_spef(self.path(name))
            print(f"handoff: {name} design {design}, {len(ports)} ports")
            if design != TOP:
                self.fail(f"{name} is for design {design}, not {TOP}")
            if nets == 0:
                self.fail(f"{name} has no nets")
            self.compare("fdu.lef", self.pins, name, ports)

    def run(self):
        print(f"handoff: views in {self.folder}")
        if not self.present():
            return False
        try:
            self.layout()
            self.netlists()
            self.models()
            self.constraints()
            self.parasitics()
        except (ParseError, check_antenna.AntennaError, OSError, ValueError, RuntimeError) as error:
            self.fail(str(error))
        return not self.failures


# Deliberate faults for the self-test, each on a copy of one view
def edit(path, old, new, count=1):
    with open(path) as source:
        text = source.read()
    if text.count(old) < count:
        raise RuntimeError(f"self-test: {os.path.basename(path)} lacks the text to damage: {old!r}")
    with open(path, "w") as target:
        target.write(text.replace(old, new, count))


def remove_lef_pin(folder):
    path = os.path.join(folder, "fdu.lef")
    with open(path) as source:
        text = source.read()
    damaged = re.sub(r"  PIN beam_data\[5\]\n.*?  END beam_data\[5\]\n", "", text, flags=re.S)
    if damaged == text:
        raise RuntimeError("self-test: fdu.lef has no pin beam_data[5]")
    with open(path, "w") as target:
        target.write(damaged)
    return "fdu.lef without pin beam_data[5]", "beam_data[5] is in fdu.v but not in fdu.lef"


def widen_lef(folder):
    path = os.path.join(folder, "fdu.lef")
    with open(path) as source:
        size = re.search(r"SIZE (\S+) BY", source.read()).group(1)
    edit(path, f"SIZE {size} BY", f"SIZE {float(size) + 0.48:g} BY")
    return "fdu.lef 0.48 um wider than the die", "is not the DEF die"


def turn_liberty_pin(folder):
    edit(os.path.join(folder, "fdu_func_typical.lib"), 'pin("elem_valid") {\n      direction : input;', 'pin("elem_valid") {\n      direction : output;')
    return "fdu_func_typical.lib with elem_valid as an output", "elem_valid is input in fdu.lef but output in fdu_func_typical.lib"


def drop_clock_flag(folder):
    edit(os.path.join(folder, "fdu_shift_slow.lib"), 'pin("out_clk") {\n      direction : input;\n      clock : true;', 'pin("out_clk") {\n      direction : input;')
    return "fdu_shift_slow.lib without the clock flag on out_clk", "fdu_shift_slow.lib has no input clock pin out_clk"


def drop_hold_arcs(folder, name="fdu_func_slow.lib", clock="out_clk"):
    path = os.path.join(folder, name)
    with open(path) as source:
        text = source.read()
    damaged = re.sub(rf'      timing\(\) \{{\n        related_pin : "{clock}";\n        timing_type : hold_rising;\n.*?\n      \}}\n', "", text, flags=re.S)
    if damaged == text:
        raise RuntimeError(f"self-test: {name} has no hold arc on {clock}")
    with open(path, "w") as target:
        target.write(damaged)
    return f"{name} without hold arcs on {clock}", f"{name} has no hold_rising arc on {clock}"


def drop_hold_arcs_func133(folder):
    return drop_hold_arcs(folder, "fdu_func133_fast.lib", "core_clk")


def swap_grades(folder):
    path = os.path.join(folder, "fdu_func133_slow.lib")
    os.unlink(path)
    shutil.copyfile(os.path.join(folder, "fdu_func_slow.lib"), path)
    return "fdu_func133_slow.lib replaced by fdu_func_slow.lib", "fdu_func133_slow.lib is library fdu_func_slow"


def mix_corners(folder):
    slow = os.path.join(folder, "fdu_func_slow.lib")
    fast = os.path.join(folder, "fdu_func_fast.lib")
    with open(fast) as source:
        conditions = re.findall(r"^\s*nom_\w+\s*:.*$", source.read(), flags=re.M)
    os.unlink(fast)
    shutil.copyfile(slow, fast)
    with open(fast) as source:
        text = source.read()
    for line in conditions:
        key = line.split(":")[0].strip()
        text = re.sub(rf"^\s*{key}\s*:.*$", line, text, count=1, flags=re.M)
    with open(fast, "w") as target:
        target.write(text)
    return "fdu_func_fast.lib with the slow corner's arcs", "not in falling order"


def supply_as_pin(folder):
    edit(os.path.join(folder, "fdu_func_slow.lib"),
         'pg_pin("VDD") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }',
         'pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }')
    return "fdu_func_slow.lib with VDD as a plain input pin", "fdu_func_slow.lib has VDD as a plain pin"


def wrong_voltage(folder):
    edit(os.path.join(folder, "fdu_shift_fast.lib"), "voltage_map(VDD, 1.32);", "voltage_map(VDD, 1.20);")
    return "fdu_shift_fast.lib with VDD mapped to 1.20 V", "fdu_shift_fast.lib maps VDD to 1.2 V, not 1.32 V"


def drop_pin_attribute(folder, name, pin, attribute):
    path = os.path.join(folder, name)
    with open(path) as source:
        text = source.read()
    damaged = re.sub(rf'(pin\("{re.escape(pin)}"\) \{{\n(?:(?!\s*pin\().*\n)*?)\s*{attribute} : [^\n]*\n', r"\1", text, count=1)
    if damaged == text:
        raise RuntimeError(f"self-test: {name} has no {attribute} on {pin}")
    with open(path, "w") as target:
        target.write(damaged)
    return f"{name} without {attribute} on {pin}", f"{name} pin {pin} has"


def drop_max_capacitance(folder):
    return drop_pin_attribute(folder, "fdu_func_typical.lib", "beam_valid", "max_capacitance")


def drop_max_transition(folder):
    return drop_pin_attribute(folder, "fdu_shift_typical.lib", "elem_valid", "max_transition")


def drop_related_power(folder):
    return drop_pin_attribute(folder, "fdu_func_fast.lib", "scan_out[3]", "related_power_pin")


def change_period(folder):
    edit(os.path.join(folder, "fdu_func.sdc"), "create_clock -name core_clk -period 8.3330", "create_clock -name core_clk -period 10.0000")
    return "fdu_func.sdc with core_clk at 10 ns", "gives core_clk 10.0 ns, not 8.333 ns"


def change_period_func133(folder):
    edit(os.path.join(folder, "fdu_func133.sdc"), "create_clock -name core_clk -period 7.5000", "create_clock -name core_clk -period 8.3330")
    return "fdu_func133.sdc with core_clk at 8.333 ns", "fdu_func133.sdc gives core_clk 8.333 ns, not 7.5 ns"


def change_output_delay_func133(folder):
    edit(os.path.join(folder, "fdu_func133.sdc"), "set_output_delay 4.2000 -clock [get_clocks {core_clk}] -max",
         "set_output_delay 3.7800 -clock [get_clocks {core_clk}] -max")
    return "fdu_func133.sdc with elem_ready's output delay at 3.78 ns", "fdu_func133.sdc differs from fdu_func.sdc beyond the clock periods"


def turn_netlist_port(folder):
    edit(os.path.join(folder, "fdu.v"), " input frame_sync;", " output frame_sync;")
    return "fdu.v with frame_sync as an output", "frame_sync is input in fdu.lef but output in fdu.v"


def empty_parasitics(folder):
    open(os.path.join(folder, "fdu_typical.spef"), "w").close()
    return "an empty fdu_typical.spef", "fdu_typical.spef is empty"


FAULTS = {
    "fdu.lef": [remove_lef_pin, widen_lef] + check_antenna.FAULTS,
    "fdu_func_typical.lib": [turn_liberty_pin, drop_max_capacitance],
    "fdu_shift_slow.lib": [drop_clock_flag],
    "fdu_func_slow.lib": [drop_hold_arcs, supply_as_pin],
    "fdu_func_fast.lib": [mix_corners, drop_related_power],
    "fdu_shift_fast.lib": [wrong_voltage],
    "fdu_shift_typical.lib": [drop_max_transition],
    "fdu_func.sdc": [change_period],
    "fdu_func133.sdc": [change_period_func133, change_output_delay_func133],
    "fdu_func133_fast.lib": [drop_hold_arcs_func133],
    "fdu_func133_slow.lib": [swap_grades],
    "fdu.v": [turn_netlist_port],
    "fdu_typical.spef": [empty_parasitics],
}


def copy_views(folder, scratch, damaged):
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    for name in view_names():
        source = os.path.abspath(os.path.join(folder, name))
        if name == damaged:
            shutil.copyfile(source, os.path.join(scratch, name))
        else:
            os.symlink(source, os.path.join(scratch, name))


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="hand-off folder of one revision")
parser.add_argument("definition", help="the revision's final DEF")
parser.add_argument("--self-test", action="store_true", help="damage copies of the views and expect each to fail")
arguments = parser.parse_args()

if not arguments.self_test:
    if Checker(arguments.folder, arguments.definition).run():
        print("handoff: PASS")
        sys.exit(0)
    print("handoff: FAIL")
    sys.exit(1)

# The intact views must pass before any damage counts
scratch = os.path.join(arguments.folder, "selftest")
print("self-test: intact views")
copy_views(arguments.folder, scratch, None)
if not Checker(scratch, arguments.definition).run():
    print("self-test: FAIL, the intact views did not pass")
    sys.exit(1)

caught = 0
total = 0
for damaged, faults in FAULTS.items():
    for fault in faults:
        total += 1
        copy_views(arguments.folder, scratch, damaged)
        what, expected = fault(scratch)
        print(f"self-test: {what}")
        checker = Checker(scratch, arguments.definition)
        if checker.run():
            print(f"self-test: FAIL, the check passed {what}")
        elif not any(expected in failure for failure in checker.failures):
            print(f"self-test: FAIL, the check failed {what} without the line '{expected}'")
        else:
            print("self-test: the check failed as it must")
            caught += 1
shutil.rmtree(scratch, ignore_errors=True)
print(f"self-test: {caught} of {total} deliberate faults caught")
sys.exit(0 if caught == total else 1)
