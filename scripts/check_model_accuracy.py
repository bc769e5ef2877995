# Timing model accuracy check
import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "func133", "shift"]
CLOCK_PERIODS = {
    "func": {"core_clk": 8.333, "out_clk": 10.0},
    "func133": {"core_clk": 7.5, "out_clk": 10.0},
    "shift": {"core_clk": 20.0, "out_clk": 20.0},
}
PERIOD_TOLERANCE_NS = 0.0005
WRAPPER_TOP = "fdu_model_top"
INSTANCE = "u_model"

# Largest difference in ps between block and model under the model's own
# conditions. The check arcs are single values that match to the report's
# rounding. The clock-to-output tables are read between load points 1 fF
# and 23.4 fF, where their curvature bounds the linear reading error to
# 1.7 ps, and the model lumps the output wire that the block times as RC.
TOLERANCE_PS = 5.0

# Conditions of each pass: the constraints as written (with driving
# cells) or as the models were written (without), derated or nominal
PASSES = {
    "model": ("model conditions", "nominal"),
    "drive": ("resolved constraints", "nominal"),
    "derate": ("resolved constraints", "derated"),
}
GATE = "model"


class ReportError(Exception):
    pass


def openroad():
    return ["openroad", "-no_splash", "-exit"]


# Constraints: the -reference_pin options name a register inside the
# block, so they are taken out on both sides and every port delay counts
# from its clock's edge at the port, as the model's arcs do
def comparison_constraints(source, target, top):
    with open(source) as text:
        lines = text.read().split("\n")
    pins = set()
    output = []
    for number, line in enumerate(lines, 1):
        for pin in re.findall(r" -reference_pin \[get_pins \{([^}]*)\}\]", line):
            pins.add(pin)
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if line == "current_design fdu":
            line = f"current_design {top}"
        if re.search(r"get_(pins|cells|nets)\b", line):
            raise ReportError(f"{source}:{number}: a command that names an object inside the block: {line}")
        output.append(line)
    with open(target, "w") as text:
        text.write("\n".join(output))
    return sorted(pins)


# Clocks of the constraints against the mode's periods. The func and func133
# models have the same arcs, so only the constraints tell the grades apart.
def check_periods(source, mode):
    clocks = {}
    with open(source) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("create_clock"):
                continue
            match = re.match(r"^create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{[\d. ]+\})? \[get_ports \{\S+\}\]$", line.strip())
            if not match:
                raise ReportError(f"{source}:{number}: unparsed clock: {line.strip()}")
            clocks[match.group(1)] = float(match.group(2))
    expected = CLOCK_PERIODS[mode]
    if set(clocks) != set(expected):
        raise ReportError(f"{source} creates clocks {sorted(clocks)}, not {sorted(expected)} of {mode}")
    for clock, period in sorted(expected.items()):
        if abs(clocks[clock] - period) > PERIOD_TOLERANCE_NS:
            raise ReportError(f"{source} gives {clock} {clocks[clock]} ns, not {period} ns of {mode}")


# Wrapper: the model as one instance, every port on a top port of its name
def write_wrapper(netlist, target):
    declarations = []
    with open(netlist) as text:
        for line in text:
            if line.startswith(" wire"):
                break
            match = re.match(r"^ (input|output|inout) (\[\d+:\d+\] )?(\w+);$", line)
            if match:
                declarations.append(match.groups())
    if not declarations:
        raise ReportError(f"{netlist}: no port declarations")
    names = [name for _, _, name in declarations]
    lines = [f"module {WRAPPER_TOP} ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width or ''}{name};")
    lines.append(f"  fdu {INSTANCE} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(target, "w") as text:
        text.write("\n".join(lines) + "\n")


def run_session(side, folder, mode, corner, conditions, report, log, liberty=None, sources=None):
    work = os.path.join(folder, "accuracy")
    environment = dict(os.environ, SIDE=side, CORNER=corner, HANDOFF_DIR=folder, REPORT=report)
    environment.setdefault("THREADS", "4")
    top = "fdu" if side == "netlist" else WRAPPER_TOP
    source = os.path.join(folder, f"fdu_{mode}.sdc") if conditions == "resolved constraints" \
        else os.path.join(folder, "work", f"fdu_{mode}_model.sdc")
    source = (sources or {}).get(conditions, source)
    check_periods(source, mode)
    constraints = os.path.join(work, f"{side}_{mode}_{'drive' if conditions == 'resolved constraints' else 'model'}.sdc")
    pins = comparison_constraints(source, constraints, top)
    environment["SDC_FILE"] = constraints
    if side == "model":
        environment["MODEL_LIBERTY"] = liberty
        environment["WRAPPER"] = os.path.join(work, "wrapper.v")
    if os.path.exists(report):
        os.unlink(report)
    with open(log, "w") as output:
        result = subprocess.run(openroad() + ["scripts/model_accuracy.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as output:
        text = output.read()
    if result.returncode != 0 or not os.path.exists(report):
        raise ReportError(f"the {side} session for {mode} {corner} failed, see {log}")
    unresolved = re.findall(r"^.*WARNING STA-\d+\].*(?:not found|no valid objects).*$", text, flags=re.M)
    if unresolved:
        raise ReportError(f"the {side} session for {mode} {corner} read a constraint that matches nothing: {unresolved[0]}")
    return pins


# Block side: one session for each set of conditions
def time_block(folder, mode, corner):
    work = os.path.join(folder, "accuracy")
    os.makedirs(work, exist_ok=True)
    for conditions, name in (("model conditions", "model"), ("resolved constraints", "drive")):
        report = os.path.join(work, f"netlist_{mode}_{corner}_{name}.txt")
        log = os.path.join(work, f"netlist_{mode}_{corner}_{name}.log")
        print(f"accuracy: timing the netlist, {mode} {corner}, {conditions}")
        pins = run_session("netlist", folder, mode, corner, conditions, report, log)
        print(f"accuracy: {report}, -reference_pin taken out for {len(pins)} register pins")


# Reports: port slacks, ends without a clock and clock latencies
def read_report(path):
    ports = {}
    unclocked = []
    latencies = {}
    slews = {}
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    with open(path) as text:
        lines = text.read().split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "port" and len(words) == 6:
            _, timing, name, direction, setup, hold = words
            ports[(timing, name)] = (direction, value(setup, path), value(hold, path))
        elif words[0] == "unclocked" and len(words) == 6:
            unclocked.append((words[1], words[2], words[3], words[4], float(words[5])))
        elif words[0] == "slew" and len(words) == 5:
            slews[(words[1], words[2])] = {"rise": float(words[3]), "fall": float(words[4])}
        elif words[:2] == ["begin", "latency"] and len(words) == 4:
            timing, clock = words[2], words[3]
            block = []
            while index < len(lines) and lines[index] != f"end latency {timing} {clock}":
                block.append(lines[index])
                index += 1
            if index == len(lines):
                raise ReportError(f"{path}: latency of {clock} not closed")
            index += 1
            latencies[(timing, clock)] = read_latency(block, path, clock)
        else:
            raise ReportError(f"{path}: unparsed line: {lines[index - 1]}")
    return ports, unclocked, latencies, slews


def value(word, path):
    if word in ("none", "constant"):
        return word
    try:
        return float(word)
    except ValueError:
        raise ReportError(f"{path}: unreadable slack {word}")


# report_clock_latency: min and max latency of each edge pair
def read_latency(block, path, clock):
    edges = {}
    pair = None
    number = r"-?\d+\.\d+"
    for line in block:
        text = line.strip()
        if not text or text == "min     max" or set(text) == {"-"}:
            continue
        if text == f"Clock {clock}":
            continue
        match = re.match(r"^(rise|fall) -> (rise|fall)$", text)
        if match:
            pair = match.groups()
            continue
        if re.match(rf"^{number}\s+{number} source latency$", text):
            continue
        if re.match(rf"^{number}\s+network latency \S+$", text):
            continue
        if re.match(rf"^{number}\s+{number}\s+internal clock latency \S+$", text):
            continue
        if re.match(rf"^{number} skew$", text):
            continue
        match = re.match(rf"^({number})\s+({number}) latency$", text)
        if match and pair:
            edges[pair] = (float(match.group(1)), float(match.group(2)))
            continue
        raise ReportError(f"{path}: unparsed latency line: {text}")
    if not edges:
        raise ReportError(f"{path}: no latency for {clock}")
    return edges


# Liberty: groups, simple and complex attributes, enough for the model's arcs
def read_liberty(path):
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', source)
    position = 0

    def group(kind, name):
        nonlocal position
        node = {"kind": kind, "name": name, "attributes": {}, "children": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            key = token
            position += 1
            if tokens[position] == ":":
                position += 1
                words = []
                while tokens[position] != ";":
                    words.append(tokens[position])
                    position += 1
                position += 1
                node["attributes"][key] = " ".join(words).strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    arguments.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["children"].append(group(key, " ".join(arguments).strip('"')))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"][key] = [argument.strip('"') for argument in arguments if argument != ","]
            else:
                raise ReportError(f"{path}: unreadable Liberty near {' '.join(tokens[position - 1:position + 4])}")
        return node

    root = group("root", "")
    libraries = [child for child in root["children"] if child["kind"] == "library"]
    if len(libraries) != 1:
        raise ReportError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def model_clock_tree(library, clock, path):
    templates = {child["name"]: child for child in library["children"] if child["kind"] == "lu_table_template"}
    cells = [child for child in library["children"] if child["kind"] == "cell" and child["name"] == "fdu"]
    if len(cells) != 1:
        raise ReportError(f"{path}: no single cell fdu")
    pins = [child for child in cells[0]["children"] if child["kind"] == "pin" and child["name"] == clock]
    if len(pins) != 1:
        raise ReportError(f"{path}: no pin {clock}")
    arcs = {}
    for timing in pins[0]["children"]:
        kind = timing["attributes"].get("timing_type")
        if timing["kind"] != "timing" or kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        sense = timing["attributes"].get("timing_sense", "positive_unate")
        for table in timing["children"]:
            if table["kind"] not in ("cell_rise", "cell_fall"):
                continue
            end = table["kind"].split("_")[1]
            start = end if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[end]
            arcs[(kind.split("_")[0], start, end)] = (table, templates.get(table["name"]))
    return arcs


# Read a clock tree table at the clock pin's transition
def table_value(table, template, slew, path):
    values = [float(word) for item in table["attributes"]["values"] for word in item.split(",") if word.strip()]
    if table["name"] == "scalar":
        return values[0]
    variable = template["attributes"].get("variable_1") if template else None
    if variable != "input_net_transition" or "variable_2" in template["attributes"]:
        raise ReportError(f"{path}: clock tree table on {variable}, not on the input transition alone")
    index = table["attributes"].get("index_1") or template["attributes"]["index_1"]
    points = [float(word) for item in index for word in item.split(",") if word.strip()]
    if len(points) == 1:
        return values[0]
    for number in range(len(points) - 1):
        if slew <= points[number + 1] or number == len(points) - 2:
            low, high = points[number], points[number + 1]
            return values[number] + (values[number + 1] - values[number]) * (slew - low) / (high - low)


class Comparison:
    def __init__(self, folder):
        self.folder = folder
        self.failures = []
        self.worst = {}

    def fail(self, words):
        self.failures.append(words)
        print(f"accuracy: FAIL {words}")

    def note(self, key, difference, what):
        if key not in self.worst or abs(difference) > abs(self.worst[key][0]):
            self.worst[key] = (difference, what)

    def compare(self, mode, corner, liberty=None, sources=None):
        work = os.path.join(self.folder, "accuracy")
        os.makedirs(work, exist_ok=True)
        liberty = liberty or os.path.join(self.folder, f"fdu_{mode}_{corner}.lib")
        write_wrapper(os.path.join(self.folder, "fdu.v"), os.path.join(work, "wrapper.v"))
        library = read_liberty(liberty)
        for conditions, name in (("model conditions", "model"), ("resolved constraints", "drive")):
            block = os.path.join(work, f"netlist_{mode}_{corner}_{name}.txt")
            report = os.path.join(work, f"model_{mode}_{corner}_{name}.txt")
            log = os.path.join(work, f"model_{mode}_{corner}_{name}.log")
            pins = run_session("model", self.folder, mode, corner, conditions, report, log, liberty, sources)
            print(f"accuracy: {mode} {corner} {conditions}: -reference_pin taken out on both sides "
                  f"({len(pins)} register pins), current_design set to {WRAPPER_TOP} on the model side")
            block_ports, unclocked, block_latency, _ = read_report(block)
            model_ports, model_unclocked, model_latency, model_slews = read_report(report)
            if model_unclocked:
                self.fail(f"{mode} {corner}: the model has ends without a clock: {model_unclocked[0]}")
            for timing, port, path_delay, end, slack in unclocked:
                if timing == "nominal" and name == "model":
                    print(f"accuracy: {mode} {corner}: {port} {path_delay} ends at {end} without a clock, "
                          f"slack {slack:.3f} ns, which a cell model cannot hold; left out")
            passes = {"model": ["nominal"], "drive": ["nominal", "derated"]}[name]
            for timing in passes:
                key = {"nominal": name, "derated": "derate"}[timing]
                self.ports(mode, corner, key, timing, block_ports, model_ports)
                self.clocks(mode, corner, key, timing, block_latency, model_latency, model_slews, library, liberty)

    def ports(self, mode, corner, key, timing, block_ports, model_ports):
        block = {name: entry for (t, name), entry in block_ports.items() if t == timing}
        model = {name: entry for (t, name), entry in model_ports.items() if t == timing}
        if not block or not model:
            self.fail(f"{mode} {corner} {key}: no ports in a report")
            return
        for name in sorted(set(block) | set(model)):
            if name not in block or name not in model:
                self.fail(f"{mode} {corner}: port {name} is on one side only")
                continue
            if block[name][0] != model[name][0]:
                self.fail(f"{mode} {corner}: port {name} is {block[name][0]} in the block and {model[name][0]} in the model")
                continue
            direction = block[name][0]
            labels = ("setup", "hold") if direction == "input" else ("clock-to-output max", "clock-to-output min")
            for label, ours, theirs in zip(labels, block[name][1:], model[name][1:]):
                if isinstance(ours, str) or isinstance(theirs, str):
                    if ours != theirs:
                        self.fail(f"{mode} {corner} {key}: {name} {label} is {ours} in the block but {theirs} in the model")
                    continue
                difference = (theirs - ours) * 1000.0
                self.note((mode, corner, key), difference, f"{name} {label}")
                if key == GATE and abs(difference) > TOLERANCE_PS:
                    self.fail(f"{mode} {corner}: {name} {label} slack {ours:.4f} ns in the block, {theirs:.4f} ns "
                              f"in the model, {difference:+.1f} ps over {TOLERANCE_PS} ps")

    def clocks(self, mode, corner, key, timing, block_latency, model_latency, model_slews, library, liberty):
        for (t, clock), edges in sorted(block_latency.items()):
            if t != timing:
                continue
            arcs = model_clock_tree(library, clock, liberty)
            pin = model_latency.get((timing, clock))
            if pin is None:
                self.fail(f"{mode} {corner}: no latency of {clock} at the model")
                continue
            for (start, end), (earliest, latest) in sorted(edges.items()):
                for bound, ours, index in (("min", earliest, 0), ("max", latest, 1)):
                    arc = arcs.get((bound, start, end))
                    if arc is None or (start, end) not in pin:
                        self.fail(f"{mode} {corner}: {clock} has no {bound} clock tree arc {start} to {end} in the model")
                        continue
                    slew = model_slews[(timing, clock)][start]
                    theirs = pin[(start, end)][index] + table_value(arc[0], arc[1], slew, liberty)
                    difference = (theirs - ours) * 1000.0
                    label = f"{clock} insertion {bound} {start}"
                    self.note((mode, corner, key), difference, label)
                    if key == GATE and abs(difference) > TOLERANCE_PS:
                        self.fail(f"{mode} {corner}: {label} {ours:.4f} ns in the block, {theirs:.4f} ns in the model, "
                                  f"{difference:+.1f} ps over {TOLERANCE_PS} ps")

    def summary(self, revision):
        print(f"accuracy: model minus block, worst per mode, corner and conditions, tolerance {TOLERANCE_PS} ps under model conditions")
        lines = ["revision mode corner conditions worst_ps where"]
        for (mode, corner, key), (difference, what) in sorted(self.worst.items()):
            conditions, timing = PASSES[key]
            lines.append(f"{revision} {mode} {corner} {key} {difference:+.1f} {what.replace(' ', '_')}")
            print(f"accuracy: {revision} {mode} {corner} {conditions}, {timing}: {difference:+.1f} ps at {what}")
        with open(os.path.join(self.folder, "accuracy", "summary.txt"), "w") as text:
            text.write("\n".join(lines) + "\n")


# Deliberate faults, each on a copy of one model
def raise_setup(text):
    pattern = r'(pin\("elem_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)'
    match = re.search(pattern, text, flags=re.S)
    if not match:
        raise ReportError("self-test: no setup arc on elem_valid")
    raised = f"{float(match.group(2)) + 0.2:.5f}"
    return text[:match.start(2)] + raised + text[match.end(2):], "elem_valid setup"


def raise_clock_to_output(text):
    pattern = r'(pin\("beam_valid"\) \{.*?timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)'
    match = re.search(pattern, text, flags=re.S)
    if not match:
        raise ReportError("self-test: no clock-to-output arc on beam_valid")
    raised = ",".join(f"{float(word) + 0.2:.5f}" for word in match.group(2).split(","))
    return text[:match.start(2)] + raised + text[match.end(2):], "beam_valid clock-to-output max"


def raise_insertion(text):
    pattern = r'(pin\("core_clk"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-\d.]+)'
    match = re.search(pattern, text, flags=re.S)
    if not match:
        raise ReportError("self-test: no max clock tree arc on core_clk")
    raised = f"{float(match.group(2)) + 0.2:.5f}"
    return text[:match.start(2)] + raised + text[match.end(2):], "core_clk insertion max rise"


# Arcs altered in a copy of one mode's slow model
LIBERTY_FAULTS = [("func", raise_setup), ("func", raise_clock_to_output), ("func", raise_insertion),
                  ("func133", raise_setup)]


def self_test(folder):
    corner = "slow"
    scratch = os.path.join(folder, "accuracy", "selftest")
    os.makedirs(scratch, exist_ok=True)

    # The intact models must pass before any damage counts
    for mode in [mode for mode in MODES if mode in {mode for mode, _ in LIBERTY_FAULTS}]:
        print(f"self-test: intact model {mode} {corner}")
        intact = Comparison(folder)
        intact.compare(mode, corner)
        if intact.failures:
            print(f"self-test: FAIL, the intact model {mode} {corner} did not pass")
            return False

    # Damaged copies, each with what the comparison must name
    cases = []
    for mode, fault in LIBERTY_FAULTS:
        with open(os.path.join(folder, f"fdu_{mode}_{corner}.lib")) as text:
            damaged, expected = fault(text.read())
        liberty = os.path.join(scratch, f"fdu_{mode}_{corner}_{fault.__name__}.lib")
        with open(liberty, "w") as text:
            text.write(damaged)
        cases.append((mode, f"fdu_{mode}_{corner}.lib with {expected} raised by 0.2 ns", {"liberty": liberty}, expected))

    # The 133 MHz grade's constraints with the 120 MHz period
    with open(os.path.join(folder, "work", "fdu_func133_model.sdc")) as text:
        original = text.read()
    damaged = original.replace("create_clock -name core_clk -period 7.5000 ", "create_clock -name core_clk -period 8.3330 ", 1)
    if damaged == original:
        raise ReportError("self-test: fdu_func133_model.sdc does not create core_clk at 7.5000 ns")
    constraints = os.path.join(scratch, "fdu_func133_model.sdc")
    with open(constraints, "w") as text:
        text.write(damaged)
    cases.append(("func133", "fdu_func133_model.sdc with core_clk at 8.333 ns", {"sources": {"model conditions": constraints}},
                  "core_clk 8.333 ns, not 7.5 ns of func133"))

    caught = 0
    for mode, what, options, expected in cases:
        print(f"self-test: {what}")
        checker = Comparison(folder)
        try:
            checker.compare(mode, corner, **options)
        except ReportError as error:
            checker.fail(str(error))
        if not checker.failures:
            print(f"self-test: FAIL, the comparison passed {what}")
        elif not any(expected in failure for failure in checker.failures):
            print(f"self-test: FAIL, the comparison failed without naming {expected}")
        else:
            print("self-test: the comparison failed as it must")
            caught += 1
    shutil.rmtree(scratch, ignore_errors=True)
    print(f"self-test: {caught} of {len(cases)} altered arcs and constraints caught")
    return caught == len(cases)


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["block", "compare", "self-test"])
parser.add_argument("folder", help="hand-off folder of one revision")
parser.add_argument("--mode", choices=MODES)
parser.add_argument("--corner", choices=CORNERS)
arguments = parser.parse_args()
revision = os.path.basename(os.path.normpath(arguments.folder))

try:
    if arguments.action == "block":
        time_block(arguments.folder, arguments.mode, arguments.corner)
        sys.exit(0)
    if arguments.action == "self-test":
        sys.exit(0 if self_test(arguments.folder) else 1)
    comparison = Comparison(arguments.folder)
    for mode in [arguments.mode] if arguments.mode else MODES:
        for corner in [arguments.corner] if arguments.corner else CORNERS:
            print(f"accuracy: {revision} {mode} {corner}")
            comparison.compare(mode, corner)
    comparison.summary(revision)
except (ReportError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
    print(f"accuracy: FAIL {error}")
    sys.exit(1)
if comparison.failures:
    print(f"accuracy: FAIL, {len(comparison.failures)} differences")
    sys.exit(1)
print("accuracy: PASS")
