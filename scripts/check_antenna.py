# Antenna figures of the hand-off LEF
import os
import re

import klayout.db

TOP = "fdu"
AREA_TOLERANCE_UM2 = 0.0005
NUMBER = r"(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
STATEMENTS = {
    "ANTENNAPARTIALMETALAREA": re.compile(rf"^ANTENNAPARTIALMETALAREA {NUMBER} LAYER (\w+) ;$"),
    "ANTENNAPARTIALCUTAREA": re.compile(rf"^ANTENNAPARTIALCUTAREA {NUMBER} LAYER (\w+) ;$"),
    "ANTENNADIFFAREA": re.compile(rf"^ANTENNADIFFAREA {NUMBER} LAYER (\w+) ;$"),
    "ANTENNAGATEAREA": re.compile(rf"^ANTENNAGATEAREA {NUMBER} LAYER (\w+) ;$"),
    "ANTENNAMODEL": re.compile(r"^ANTENNAMODEL OXIDE1 ;$"),
}


class AntennaError(Exception):
    pass


def kit_lef_files(masters):
    # The flow's settings name the same files from these two roots
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise AntennaError(f"antenna: {variable} is not set, so the kit's LEF cannot be read")
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [os.path.join(lef_folder, "sg13g2_tech.lef"), os.path.join(lef_folder, "sg13g2_stdcell.lef")]
    files += [os.path.join(sram_folder, f"{master}.lef") for master in sorted(masters) if master.startswith("RM_IHPSG13_")]
    return files


# Block LEF: antenna statements of each signal pin
def read_block_antennas(path):
    pins = {}
    macro = pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != TOP:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "metal": {}, "cut": {}, "diff": None, "gate": None}
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0].startswith("ANTENNA"):
                text = " ".join(words)
                pattern = STATEMENTS.get(words[0])
                match = pattern.match(text) if pattern else None
                if pin is None or not match:
                    raise AntennaError(f"{path}:{number}: unparsed antenna line: {text}")
                if words[0] == "ANTENNAMODEL":
                    continue
                value, layer = float(match.group(1)), match.group(2)
                figure = pins[pin]
                if words[0] == "ANTENNAPARTIALMETALAREA":
                    figure["metal"][layer] = figure["metal"].get(layer, 0.0) + value
                elif words[0] == "ANTENNAPARTIALCUTAREA":
                    figure["cut"][layer] = figure["cut"].get(layer, 0.0) + value
                else:
                    kind = "diff" if words[0] == "ANTENNADIFFAREA" else "gate"
                    if figure[kind] is not None:
                        raise AntennaError(f"{path}:{number}: second {words[0]} on pin {pin}")
                    figure[kind] = value
            elif words[0] == "END" and words[1:2] == [TOP]:
                macro = None
    return {name: figure for name, figure in pins.items() if figure["use"] not in ("POWER", "GROUND")}


# Kit LEF: layers, fixed vias, and the antenna areas of each cell pin
def read_kit_lef(paths):
    widths = {}
    kinds = {}
    vias = {}
    areas = {}
    for path in paths:
        with open(path) as lef:
            section = name = layer = macro = pin = None
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "LAYER" and section is None and len(words) == 2:
                    section, name = "layer", words[1]
                elif keyword == "VIA" and section is None:
                    section, name, layer = "via", words[1], None
                    vias[name] = []
                elif keyword == "MACRO":
                    section, macro, pin = "macro", words[1], None
                elif keyword == "END" and section == "macro" and words[1:2] == [macro]:
                    section = None
                elif keyword == "END" and section in ("layer", "via") and words[1:2] == [name]:
                    section = None
                elif section == "layer" and keyword == "TYPE":
                    kinds[name] = words[1]
                elif section == "layer" and keyword == "WIDTH" and len(words) == 3 and name not in widths:
                    widths[name] = round(float(words[1]) * 1000)
                elif section == "via" and keyword == "LAYER":
                    layer = words[1]
                elif section == "via" and keyword == "RECT":
                    vias[name].append((layer, [round(float(value) * 1000) for value in words[1:5]]))
                elif section == "macro" and keyword == "PIN":
                    pin = words[1]
                    areas.setdefault((macro, pin), [0.0, 0.0])
                elif section == "macro" and pin and keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    areas[(macro, pin)][0 if keyword == "ANTENNAGATEAREA" else 1] += float(words[1])
    return widths, kinds, vias, areas


def connection_words(statement):
    return statement[:statement.index("+")] if "+" in statement else statement


# DEF: components, boundary pins and the nets that reach them, with their wiring
def read_def_nets(path):
    units = None
    components = {}
    pin_shapes = {}
    nets = {}
    section = None
    statement = []
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += words
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    components[statement[1]] = statement[2]
                elif section == "PINS":
                    pin_shapes[statement[1]] = statement
                elif section == "NETS" and "PIN" in connection_words(statement):
                    nets[statement[1]] = statement
                statement = []
    if units is None:
        raise AntennaError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, pin_shapes, nets


def pin_boxes(statement):
    # Port rectangles of one DEF pin, moved to its placement
    text = " ".join(statement)
    layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not layer or not placed or text.count("+ LAYER") != 1:
        raise AntennaError(f"antenna: DEF pin {statement[1]} is not one rectangle with a placement")
    x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
    x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a)}
    if orientation not in turns:
        raise AntennaError(f"antenna: DEF pin {statement[1]} has orientation {orientation}")
    (a1, b1), (a2, b2) = [turns[orientation](a, b) for a, b in ((x1, y1), (x2, y2))]
    return layer.group(1), klayout.db.Box(x + min(a1, a2), y + min(b1, b2), x + max(a1, a2), y + max(b1, b2))


def wiring_boxes(name, statement, widths, vias):
    # Segments, vias and patches of one net's ROUTED wiring, by layer
    boxes = {}
    if "ROUTED" not in statement:
        return boxes
    words = statement[statement.index("ROUTED") + 1:]
    end = next(index for index, word in enumerate(words) if word in (";", "+"))
    pieces = [[]]
    for word in words[:end]:
        if word == "NEW":
            pieces.append([])
        else:
            pieces[-1].append(word)

    for piece in pieces:
        layer = piece[0]
        width = widths[layer]
        half = width // 2
        points = []
        index = 1
        while index < len(piece):
            word = piece[index]
            if word == "(":
                close = piece.index(")", index)
                values = piece[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y, int(values[2]) if len(values) > 2 else half))
                index = close + 1
            elif word == "RECT" and piece[index + 1] == "(" and piece[index + 6] == ")":
                x, y = points[-1][:2]
                dx1, dy1, dx2, dy2 = (int(value) for value in piece[index + 2:index + 6])
                boxes.setdefault(layer, []).append(klayout.db.Box(x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
                index += 7
            elif word in vias and index == len(piece) - 1:
                x, y = points[-1][:2]
                for via_layer, (x1, y1, x2, y2) in vias[word]:
                    boxes.setdefault(via_layer, []).append(klayout.db.Box(x + x1, y + y1, x + x2, y + y2))
                index += 1
            else:
                raise AntennaError(f"antenna: net {name} has wiring that the check cannot read: {' '.join(piece)}")

        # Segments between successive points, each end extended as written
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                boxes.setdefault(layer, []).append(klayout.db.Box(low, y1 - half, high, y1 + half))
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                boxes.setdefault(layer, []).append(klayout.db.Box(x1 - half, low, x1 + half, high))
            else:
                raise AntennaError(f"antenna: net {name} has a diagonal segment on {layer}")
    return boxes


_references = {}


def reference(definition, pin_names):
    # Figures from the DEF and the kit's LEF, read once a run
    if definition in _references:
        return _references[definition]
    units, components, pin_shapes, nets = read_def_nets(definition)
    masters = set(components.values())
    widths, kinds, vias, areas = read_kit_lef(kit_lef_files(masters))
    figures = {}
    for name, statement in nets.items():
        text = " ".join(connection_words(statement))
        connections = re.findall(r"\( (\S+) (\S+) \)", text)
        ports = [pin for instance, pin in connections if instance == "PIN"]
        if not set(ports) & set(pin_names):
            continue
        gate = diff = 0.0
        for instance, pin in connections:
            if instance == "PIN":
                continue
            key = (components[instance], pin)
            if key not in areas:
                raise AntennaError(f"antenna: {key[0]} pin {pin} on net {name} is not in the kit's LEF")
            gate += areas[key][0]
            diff += areas[key][1]
        boxes = wiring_boxes(name, statement, widths, vias)
        for port in ports:
            layer, box = pin_boxes(pin_shapes[port])
            boxes.setdefault(layer, []).append(box)
        metal = {}
        cut = {}
        for layer, shapes in boxes.items():
            region = klayout.db.Region()
            for box in shapes:
                region.insert(box)
            area = region.merged().area() / units / units
            (metal if kinds.get(layer) == "ROUTING" else cut)[layer] = area
        for port in ports:
            figures[port] = {"gate": gate, "diff": diff, "metal": metal, "cut": cut}
    _references[definition] = figures
    return figures


def close(first, second):
    return abs(first - second) <= AREA_TOLERANCE_UM2 + 1e-4 * max(abs(first), abs(second))


def check(lef_path, definition, fail):
    pins = read_block_antennas(lef_path)
    expected = reference(definition, pins)
    inputs = outputs = 0
    for name, pin in sorted(pins.items()):
        if pin["direction"] == "input":
            inputs += 1
            if not pin["gate"]:
                fail(f"input pin {name} has no ANTENNAGATEAREA")
        elif pin["direction"] == "output":
            outputs += 1
            if not pin["diff"]:
                fail(f"output pin {name} has no ANTENNADIFFAREA")
        else:
            fail(f"pin {name} is {pin['direction']}, neither input nor output")
        if not any(area > 0 for area in pin["metal"].values()):
            fail(f"pin {name} has no ANTENNAPARTIALMETALAREA")
        for kind in ("metal", "cut"):
            for layer, area in pin[kind].items():
                if area <= 0:
                    fail(f"pin {name} has {kind} area {area} on {layer}")

        # Same figures from the DEF and the kit's LEF
        if name not in expected:
            fail(f"pin {name} has no net with a port in the DEF")
            continue
        source = expected[name]
        for kind, word in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
            if not close(pin[kind] or 0.0, source[kind]):
                fail(f"pin {name} {word} {pin[kind]} in fdu.lef but {source[kind]:.6f} from the DEF and the kit's LEF")
        for kind, word in (("metal", "ANTENNAPARTIALMETALAREA"), ("cut", "ANTENNAPARTIALCUTAREA")):
            for layer in sorted(set(pin[kind]) | set(source[kind])):
                if not close(pin[kind].get(layer, 0.0), source[kind].get(layer, 0.0)):
                    fail(f"pin {name} {word} on {layer} {pin[kind].get(layer)} in fdu.lef "
                         f"but {source[kind].get(layer, 0.0):.6f} from the DEF")
    largest = {kind: max((pin[kind] or 0.0 for pin in pins.values()), default=0.0) for kind in ("gate", "diff")}
    metal = max((sum(pin["metal"].values()) for pin in pins.values()), default=0.0)
    print(f"handoff: antenna figures on {inputs} inputs and {outputs} outputs compared with the DEF and the kit's LEF; "
          f"largest gate {largest['gate']:g}, diffusion {largest['diff']:g}, metal {metal:g} um2")


# Deliberate faults for the self-test, each in one pin of a copy of fdu.lef
def damage_pin(folder, pin, old, new):
    path = os.path.join(folder, "fdu.lef")
    with open(path) as source:
        text = source.read()
    block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, flags=re.S)
    if not block or not re.search(old, block.group(0), flags=re.M):
        raise RuntimeError(f"self-test: pin {pin} of fdu.lef lacks the text to damage: {old!r}")
    damaged = re.sub(old, new, block.group(0), flags=re.M)
    with open(path, "w") as target:
        target.write(text[:block.start()] + damaged + text[block.end():])


def drop_gate_area(folder):
    damage_pin(folder, "elem_valid", r"^ *ANTENNA(MODEL|GATEAREA) .*\n", "")
    return "fdu.lef without the gate area of elem_valid", "input pin elem_valid has no ANTENNAGATEAREA"


def drop_diffusion_area(folder):
    damage_pin(folder, "beam_valid", r"^ *ANTENNADIFFAREA .*\n", "")
    return "fdu.lef without the diffusion area of beam_valid", "output pin beam_valid has no ANTENNADIFFAREA"


def drop_metal_area(folder):
    damage_pin(folder, "frame_sync", r"^ *ANTENNAPARTIALMETALAREA .*\n", "")
    return "fdu.lef without the metal areas of frame_sync", "pin frame_sync has no ANTENNAPARTIALMETALAREA"


def double_gate_area(folder):
    damage_pin(folder, "beam_ready", r"ANTENNAGATEAREA (\S+)", lambda match: f"ANTENNAGATEAREA {2 * float(match.group(1)):g}")
    return "fdu.lef with twice the gate area of beam_ready", "pin beam_ready ANTENNAGATEAREA"


def shrink_metal_area(folder):
    damage_pin(folder, "core_clk", r"ANTENNAPARTIALMETALAREA (\S+) LAYER Metal5",
               lambda match: f"ANTENNAPARTIALMETALAREA {float(match.group(1)) - 1.0:g} LAYER Metal5")
    return "fdu.lef with 1 um2 less Metal5 on core_clk", "pin core_clk ANTENNAPARTIALMETALAREA on Metal5"


def garble_antenna_line(folder):
    damage_pin(folder, "beam_last", r"ANTENNADIFFAREA (\S+) LAYER", r"ANTENNADIFFAREA \1")
    return "fdu.lef with an antenna line of beam_last without its LAYER keyword", "unparsed antenna line"


FAULTS = [drop_gate_area, drop_diffusion_area, drop_metal_area, double_gate_area, shrink_metal_area, garble_antenna_line]
