#!/usr/bin/env python3
# Reset crossing check

import argparse
import json
import re
import sys
import time
import tomllib
from collections import defaultdict

RESETS = ("core_rst_n", "out_rst_n")
CLOCKS = ("core_clk", "out_clk")
FUNCTION_PINS = {"test_mode": 0, "scan_en": 0}
MACRO_PREFIX = "RM_IHPSG13_"
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_GATE_PINS = {"CLK": "clock", "GATE": "data", "SCE": "data", "GCLK": "output"}
ENTRY_KEYS = {"reset", "from", "to", "reason", "revisions"}

# Generic gates: inputs and function
GATES = {
    "$_BUF_": (("A",), lambda v: v[0]),
    "$_NOT_": (("A",), lambda v: 1 - v[0]),
    "$_AND_": (("A", "B"), lambda v: v[0] & v[1]),
    "$_NAND_": (("A", "B"), lambda v: 1 - (v[0] & v[1])),
    "$_OR_": (("A", "B"), lambda v: v[0] | v[1]),
    "$_NOR_": (("A", "B"), lambda v: 1 - (v[0] | v[1])),
    "$_XOR_": (("A", "B"), lambda v: v[0] ^ v[1]),
    "$_XNOR_": (("A", "B"), lambda v: 1 - (v[0] ^ v[1])),
    "$_ANDNOT_": (("A", "B"), lambda v: v[0] & (1 - v[1])),
    "$_ORNOT_": (("A", "B"), lambda v: v[0] | (1 - v[1])),
    "$_MUX_": (("A", "B", "S"), lambda v: v[1] if v[2] else v[0]),
    "$_NMUX_": (("A", "B", "S"), lambda v: 1 - (v[1] if v[2] else v[0])),
    "$_AOI3_": (("A", "B", "C"), lambda v: 1 - ((v[0] & v[1]) | v[2])),
    "$_OAI3_": (("A", "B", "C"), lambda v: 1 - ((v[0] | v[1]) & v[2])),
    "$_AOI4_": (("A", "B", "C", "D"), lambda v: 1 - ((v[0] & v[1]) | (v[2] & v[3]))),
    "$_OAI4_": (("A", "B", "C", "D"), lambda v: 1 - ((v[0] | v[1]) & (v[2] | v[3]))),
}

# Generic flops by type, with the kind of their reset and enable pins
FLOP_TYPES = [
    (re.compile(r"^\$_DFF_[NP]_$"), ""),
    (re.compile(r"^\$_DFF_[NP](?P<r>[NP])(?P<v>[01])_$"), "async"),
    (re.compile(r"^\$_DFFE_[NP][NP]_$"), "enable"),
    (re.compile(r"^\$_DFFE_[NP](?P<r>[NP])(?P<v>[01])[NP]_$"), "async enable"),
    (re.compile(r"^\$_SDFF_[NP][NP][01]_$"), "sync"),
    (re.compile(r"^\$_SDFFE_[NP][NP][01][NP]_$"), "sync enable"),
    (re.compile(r"^\$_SDFFCE_[NP][NP][01][NP]_$"), "sync enable"),
]


class CheckError(Exception):
    pass


def say(text):
    print(f"reset-crossings: {text}", flush=True)


def evaluate(kind, values):
    if kind == "$_MUX_" or kind == "$_NMUX_":
        a, b, s = values
        if s is None:
            if a is not None and a == b:
                return a if kind == "$_MUX_" else 1 - a
            return None
        chosen = b if s else a
        if chosen is None:
            return None
        return chosen if kind == "$_MUX_" else 1 - chosen
    if None not in values:
        return GATES[kind][1](values)
    # Resolve an unknown input only where the known ones decide the output
    unknown = [i for i, value in enumerate(values) if value is None]
    results = set()
    for pattern in range(1 << len(unknown)):
        trial = list(values)
        for k, i in enumerate(unknown):
            trial[i] = (pattern >> k) & 1
        results.add(GATES[kind][1](trial))
    return results.pop() if len(results) == 1 else None


def pattern_matches(pattern, name):
    # Only * and ? are wildcards, so that brackets of generate blocks match themselves
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def strip_bits(name):
    return re.sub(r"(\[\d+(:\d+)?\])+$", "", name)


class Netlist:
    def __init__(self, path, top):
        say(f"reading {path}")
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise CheckError(f"cannot read the netlist {path}: {error}")
        if top not in design.get("modules", {}):
            raise CheckError(f"the netlist has no module {top}")
        module = design["modules"][top]
        self.ports = module["ports"]
        for name in RESETS + CLOCKS + tuple(FUNCTION_PINS):
            if name not in self.ports or len(self.ports[name]["bits"]) != 1:
                raise CheckError(f"the netlist has no one-bit port {name}")

        # Public names of nets
        self.net_names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.net_names[bit].append((name, index))

        # Instance scopes, for the module of each register
        self.scope_module = {}
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                self.scope_module[name] = cell["attributes"].get("module", "").split("$")[0]

        self.gates = {}
        self.flops = {}
        self.boxes = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "$scopeinfo":
                continue
            if kind in GATES:
                inputs = GATES[kind][0]
                if set(connections) != set(inputs) | {"Y"}:
                    raise CheckError(f"gate {name} ({kind}) has pins {sorted(connections)}")
                self.gates[name] = (kind, [connections[pin][0] for pin in inputs], connections["Y"][0])
                self._drive(connections["Y"][0], ("gate", name))
                for index, pin in enumerate(inputs):
                    self._load(connections[pin][0], ("gate", name, index))
            elif kind.startswith("$_"):
                self.flops[name] = self._flop(name, kind, cell)
            elif kind.startswith(MACRO_PREFIX) or kind == CLOCK_GATE:
                self.boxes[name] = self._box(name, kind, cell)
            else:
                raise CheckError(f"cell {name} of type {kind} cannot be classified")

        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self._drive(bit, ("port", name, index))
            elif port["direction"] == "output":
                for bit in port["bits"]:
                    self._load(bit, ("port", name))
            else:
                raise CheckError(f"port {name} has direction {port['direction']}")

        self.order = self._order()
        say(f"{len(self.gates)} gates, {len(self.flops)} flops, "
            f"{sum(1 for box in self.boxes.values() if box['kind'] != CLOCK_GATE)} memory macros, "
            f"{sum(1 for box in self.boxes.values() if box['kind'] == CLOCK_GATE)} clock gates")

    def _drive(self, bit, driver):
        if driver is None or not isinstance(bit, int):
            return
        if bit in self.drivers:
            raise CheckError(f"net bit {bit} has two drivers, {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    def _load(self, bit, load):
        if isinstance(bit, int):
            self.loads[bit].append(load)

    def _flop(self, name, kind, cell):
        for pattern, features in FLOP_TYPES:
            match = pattern.match(kind)
            if match:
                break
        else:
            raise CheckError(f"cell {name} of type {kind} is neither a known gate nor a known flop")
        connections = cell["connections"]
        pins = {"C": "clock", "D": "data", "Q": "output"}
        if "enable" in features:
            pins["E"] = "enable"
        if "sync" in features:
            pins["R"] = "sync reset"
        if "async" in features:
            pins["R"] = "async reset"
        if set(connections) != set(pins):
            raise CheckError(f"flop {name} ({kind}) has pins {sorted(connections)}")
        flop = {
            "name": name,
            "kind": kind,
            "pins": {pin: connections[pin][0] for pin in pins},
            "async": None,
        }
        if "async" in features:
            active = 1 if match.group("r") == "P" else 0
            flop["async"] = (connections["R"][0], active, int(match.group("v")))
        self._drive(connections["Q"][0], ("flop", name))
        for pin, role in pins.items():
            if role != "output":
                self._load(connections[pin][0], ("flop", name, pin))
        flop["register"] = self._register_name(name, cell, connections["Q"][0])
        return flop

    def _register_name(self, name, cell, q_bit):
        hdlname = cell["attributes"].get("hdlname")
        if hdlname:
            parts = hdlname.split(" ")
            parts[-1] = parts[-1].split("$")[0]
            return strip_bits(".".join(parts))
        names = sorted({strip_bits(net) for net, _ in self.net_names.get(q_bit, [])}, key=len)
        if not names:
            raise CheckError(f"flop {name} drives no named net")
        return names[0]

    def _box(self, name, kind, cell):
        directions = cell.get("port_directions", {})
        pins = {}
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            if direction not in ("input", "output"):
                raise CheckError(f"pin {pin} of {name} ({kind}) has no known direction")
            if kind == CLOCK_GATE:
                role = CLOCK_GATE_PINS.get(pin)
                if role is None:
                    raise CheckError(f"clock gate {name} has an unknown pin {pin}")
            elif direction == "output":
                role = "output"
            elif pin.endswith("_CLK") and "BIST" not in pin:
                role = "clock"
            else:
                role = "data"
            pins[pin] = (role, bits)
            for bit in bits:
                if role == "output":
                    self._drive(bit, ("box", name, pin))
                else:
                    self._load(bit, ("box", name, pin))
        return {"name": name, "kind": kind, "pins": pins}

    def _order(self):
        # Order the gates so that each comes after its drivers
        waiting = {}
        ready = []
        for name, (_, inputs, _) in self.gates.items():
            count = sum(1 for bit in inputs if isinstance(bit, int) and self.drivers.get(bit, (None,))[0] == "gate")
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for load in self.loads[self.gates[name][2]]:
                if load[0] == "gate":
                    waiting[load[1]] -= 1
                    if waiting[load[1]] == 0:
                        ready.append(load[1])
        if len(order) != len(self.gates):
            stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
            raise CheckError(f"combinational loop through {len(self.gates) - len(order)} gates, for example {stuck}")
        return order

    def value_of(self, bit, values):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        if not isinstance(bit, int):
            return None
        return values.get(bit)

    def propagate(self, values):
        for name in self.order:
            kind, inputs, output = self.gates[name]
            values[output] = evaluate(kind, [self.value_of(bit, values) for bit in inputs])

    def clock_of(self, bit, what):
        # Follow a clock pin back to its port through buffers and clock gates
        seen = 0
        gates = []
        while True:
            driver = self.drivers.get(bit)
            if driver is None:
                raise CheckError(f"the clock of {what} has no driver")
            if driver[0] == "port" and driver[1] in CLOCKS:
                return driver[1], gates
            if driver[0] == "gate" and self.gates[driver[1]][0] in ("$_BUF_", "$_NOT_"):
                bit = self.gates[driver[1]][1][0]
            elif driver[0] == "box" and self.boxes[driver[1]]["kind"] == CLOCK_GATE:
                gates.append(driver[1])
                bit = self.boxes[driver[1]]["pins"]["CLK"][1][0]
            else:
                raise CheckError(f"the clock of {what} comes from {driver}, which is not a clock port")
            seen += 1
            if seen > 100:
                raise CheckError(f"the clock of {what} cannot be traced")

    def box_clock(self, box, pin):
        if box["kind"] == CLOCK_GATE:
            clock_pin = "CLK"
        else:
            clock_pin = pin[0] + "_CLK"
            if clock_pin not in box["pins"]:
                raise CheckError(f"pin {pin} of {box['name']} has no clock pin {clock_pin}")
        return self.clock_of(box["pins"][clock_pin][1][0], f"{box['name']}.{clock_pin}")[0]

    def gated_flops(self):
        # Flops behind each clock gate, by the gate nearest to them
        behind = defaultdict(list)
        for name, flop in self.flops.items():
            _, gates = self.clock_of(flop["pins"]["C"], flop["register"])
            if gates:
                behind[gates[0]].append(name)
        return behind

    def scope_of(self, register):
        # Module of the instance that holds a register
        return self.scope_module.get(register.rsplit(".", 1)[0], "") if "." in register else ""


def static_values(netlist):
    values = {}
    for name, value in FUNCTION_PINS.items():
        values[netlist.ports[name]["bits"][0]] = value
    netlist.propagate(values)
    return values


def cleared_flops(netlist, reset):
    # Flops cleared asynchronously once the reset has taken effect
    values = {}
    for name, value in FUNCTION_PINS.items():
        values[netlist.ports[name]["bits"][0]] = value
    for name in RESETS:
        values[netlist.ports[name]["bits"][0]] = 0 if name == reset else 1
    cleared = {}
    while True:
        netlist.propagate(values)
        added = 0
        for name, flop in netlist.flops.items():
            if flop["async"] is None or name in cleared:
                continue
            pin, active, reset_value = flop["async"]
            if netlist.value_of(pin, values) == active:
                cleared[name] = reset_value
                values[flop["pins"]["Q"]] = reset_value
                added += 1
        if added == 0:
            return cleared


def describe_gated(netlist, flops, cleared):
    counts = defaultdict(int)
    for name in flops:
        flop = netlist.flops[name]
        if name in cleared:
            counts["cleared"] += 1
        elif flop["async"]:
            counts["cleared by the other reset"] += 1
        else:
            counts["without reset"] += 1
    parts = [f"{count} {what}" for what, count in sorted(counts.items())]
    return f"{len(flops)} flops: " + ", ".join(parts)


def blocked(kind, inputs, index, netlist, statics):
    # Blocked where no value of the other unknown inputs lets this input decide the output
    values = [netlist.value_of(bit, statics) for bit in inputs]
    unknown = [i for i, value in enumerate(values) if value is None and i != index]
    function = GATES[kind][1]
    for pattern in range(1 << len(unknown)):
        for k, i in enumerate(unknown):
            values[i] = (pattern >> k) & 1
        values[index] = 0
        low = function(values)
        values[index] = 1
        if function(values) != low:
            return False
    return True


def trace(netlist, reset, statics):
    cleared = cleared_flops(netlist, reset)
    say(f"{reset}: {len(cleared)} flops cleared asynchronously")

    # Sources: the reset port and every cleared flop, by register
    source_names = [reset]
    source_index = {reset: 0}
    masks = defaultdict(int)
    masks[netlist.ports[reset]["bits"][0]] |= 1
    for name in cleared:
        register = netlist.flops[name]["register"]
        if register not in source_index:
            source_index[register] = len(source_names)
            source_names.append(register)
        masks[netlist.flops[name]["pins"]["Q"]] |= 1 << source_index[register]
    say(f"{reset}: {len(source_names)} sources (the port and {len(source_names) - 1} cleared registers)")

    # Carry the sources forward through every gate that the function values do not block
    for name in netlist.order:
        kind, inputs, output = netlist.gates[name]
        mask = 0
        for index, bit in enumerate(inputs):
            if isinstance(bit, int) and masks.get(bit) and not blocked(kind, inputs, index, netlist, statics):
                mask |= masks[bit]
        if mask:
            masks[output] |= mask

    # Classify each pin that the sources reach
    behind = netlist.gated_flops()
    endpoints = {}
    outputs = set()
    for bit, mask in masks.items():
        if not mask:
            continue
        for load in netlist.loads[bit]:
            if load[0] == "gate":
                continue
            if load[0] == "port":
                outputs.add(load[1])
                continue
            if load[0] == "flop":
                flop = netlist.flops[load[1]]
                if load[1] in cleared:
                    continue
                pin = load[2]
                role = {"C": "clock", "D": "data", "E": "enable"}.get(pin)
                if pin == "R":
                    role = "async reset" if flop["async"] else "sync reset"
                if role == "clock":
                    raise CheckError(f"{reset} reaches the clock pin of {flop['register']} ({load[1]})")
                if role == "async reset":
                    raise CheckError(f"{reset} reaches the asynchronous reset of {flop['register']} ({load[1]}) "
                                     "without asserting it")
                endpoint = flop["register"]
                clock, gates = netlist.clock_of(flop["pins"]["C"], flop["register"])
                if gates:
                    clock += " gated"
                kind = "register"
                module = netlist.scope_of(endpoint)
                if module == "fdu_sync" and endpoint.endswith(".stage1"):
                    kind = "synchronizer first stage"
            else:
                box = netlist.boxes[load[1]]
                pin = load[2]
                role = box["pins"][pin][0]
                if role == "clock":
                    raise CheckError(f"{reset} reaches the clock pin {pin} of {box['name']}")
                endpoint = f"{box['name']}.{pin}"
                clock = netlist.box_clock(box, pin)
                kind = "memory"
                if box["kind"] == CLOCK_GATE:
                    kind = "clock gate of " + describe_gated(netlist, behind[load[1]], cleared)
                pin = "in"
            entry = endpoints.setdefault(endpoint, {"clock": clock, "kind": kind, "pins": set(), "mask": 0})
            entry["pins"].add(pin)
            entry["mask"] |= mask

    paths = []
    for endpoint, entry in sorted(endpoints.items()):
        for index, source in enumerate(source_names):
            if entry["mask"] >> index & 1:
                paths.append((reset, source, endpoint))
    say(f"{reset}: {len(endpoints)} endpoints reached that it does not clear, {len(paths)} paths; "
        f"outputs reached, not judged here: {', '.join(sorted(outputs)) or 'none'}")
    return endpoints, paths


def read_reasons(path, revision):
    say(f"reading {path}")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if set(table) - {"crossing"}:
        raise CheckError(f"{path} has unknown tables {sorted(set(table) - {'crossing'})}")
    entries = []
    for number, entry in enumerate(table.get("crossing", []), 1):
        unknown = set(entry) - ENTRY_KEYS
        if unknown:
            raise CheckError(f"{path} entry {number} has unknown keys {sorted(unknown)}")
        for key in ("reset", "from", "to", "reason"):
            if key not in entry:
                raise CheckError(f"{path} entry {number} has no {key}")
        if entry["reset"] not in RESETS:
            raise CheckError(f"{path} entry {number} names reset {entry['reset']}, not one of {RESETS}")
        for key in ("from", "to"):
            if isinstance(entry[key], str):
                entry[key] = [entry[key]]
            if not entry[key] or not all(isinstance(pattern, str) and pattern for pattern in entry[key]):
                raise CheckError(f"{path} entry {number} has an empty {key}")
        if not isinstance(entry["reason"], str) or len(entry["reason"].split()) < 5:
            raise CheckError(f"{path} entry {number} gives no reason")
        revisions = entry.get("revisions", ["base", "eco"])
        if not isinstance(revisions, list) or set(revisions) - {"base", "eco"}:
            raise CheckError(f"{path} entry {number} has revisions {revisions}")
        entry["number"] = number
        if revision in revisions:
            entries.append(entry)
    say(f"{len(entries)} of {len(table.get('crossing', []))} reasons apply to the {revision} revision")
    return entries


def judge(paths, endpoints, entries):
    listed = {}
    used_from = defaultdict(set)
    used_to = defaultdict(set)
    for path in paths:
        reset, source, endpoint = path
        for entry in entries:
            if entry["reset"] != reset:
                continue
            from_hits = [p for p in entry["from"] if pattern_matches(p, source)]
            to_hits = [p for p in entry["to"] if pattern_matches(p, endpoint)]
            if from_hits and to_hits:
                listed.setdefault(path, entry["number"])
                used_from[entry["number"]].update(from_hits)
                used_to[entry["number"]].update(to_hits)
    stale = []
    for entry in entries:
        for key, used in (("from", used_from), ("to", used_to)):
            for pattern in entry[key]:
                if pattern not in used[entry["number"]]:
                    stale.append((entry["number"], entry["reset"], key, pattern))
    return listed, stale


def main():
    parser = argparse.ArgumentParser(description="Reset crossing check")
    parser.add_argument("netlist")
    parser.add_argument("reasons")
    parser.add_argument("report")
    parser.add_argument("--revision", choices=("base", "eco"), required=True)
    parser.add_argument("--top", default="fdu")
    arguments = parser.parse_args()
    start = time.time()
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        entries = read_reasons(arguments.reasons, arguments.revision)
        statics = static_values(netlist)
        say("test_mode and scan_en are held at 0, and both clocks run through either reset")
        all_paths = []
        all_endpoints = {}
        for reset in RESETS:
            endpoints, paths = trace(netlist, reset, statics)
            all_paths += paths
            for endpoint, entry in endpoints.items():
                all_endpoints[(reset, endpoint)] = entry
        listed, stale = judge(all_paths, all_endpoints, entries)
    except CheckError as error:
        say(f"ERROR {error}")
        say("FAIL the check could not run")
        return 2

    # Write every path with its reason
    reasons = {entry["number"]: entry for entry in entries}
    unlisted = [path for path in all_paths if path not in listed]
    with open(arguments.report, "w") as report:
        report.write(f"# Reset crossings of the {arguments.revision} revision, written by scripts/reset_crossings.py\n")
        report.write("# test_mode and scan_en are held at 0, and both clocks run through either reset\n")
        report.write("# reset, source register, endpoint (clock, kind, pins), verdict\n")
        for path in all_paths:
            reset, source, endpoint = path
            entry = all_endpoints[(reset, endpoint)]
            pins = ",".join(sorted(entry["pins"]))
            verdict = f"listed {listed[path]}" if path in listed else "UNLISTED"
            report.write(f"{reset} {source} -> {endpoint} ({entry['clock']}, {entry['kind']}, {pins}) {verdict}\n")
        for number, reset, key, pattern in stale:
            report.write(f"STALE reason {number} ({reset}) {key} {pattern}\n")
        report.write("\n# Reasons\n")
        for number, entry in reasons.items():
            report.write(f"{number} {entry['reset']}: {' '.join(entry['reason'].split())}\n")

    for reset in RESETS:
        count = sum(1 for path in all_paths if path[0] == reset)
        count_listed = sum(1 for path in listed if path[0] == reset)
        say(f"{reset}: {count} paths, {count_listed} listed, {count - count_listed} unlisted")
    # Print the unlisted paths by endpoint
    sources = defaultdict(list)
    for reset, source, endpoint in unlisted:
        sources[(reset, endpoint)].append(source)
    for (reset, endpoint), names in sources.items():
        entry = all_endpoints[(reset, endpoint)]
        say(f"UNLISTED {reset} -> {endpoint} ({entry['clock']}, {entry['kind']}, {','.join(sorted(entry['pins']))}) "
            f"from {', '.join(names)}")
    for number, reset, key, pattern in stale:
        say(f"STALE reason {number} ({reset}): {key} pattern {pattern} matches no path")
    say(f"report in {arguments.report}, {time.time() - start:.1f} s")
    if unlisted or stale:
        say(f"FAIL {len(unlisted)} unlisted paths, {len(stale)} stale patterns")
        return 1
    say(f"PASS {len(all_paths)} paths, each listed with its reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
