# Layer XOR of two GDS files
import argparse
import collections
import os
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

WIRING_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                 "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
WIRING_PURPOSES = {"drawing", "pin", "label", "text", "filler", "nofill", "slit"}
WIRING = "metal/via"
BASE = "base"
MOVE_UM = 0.48


class XorError(Exception):
    pass


def read_layer_table():
    # Find the kit's layer table
    if not os.environ.get("PDK_ROOT"):
        raise XorError("PDK_ROOT is not set, so the kit's layer table cannot be read")
    technology_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt")
    if not os.path.isfile(technology_file):
        raise XorError(f"the kit's technology file {technology_file} is missing")
    technology = kdb.Technology()
    technology.load(technology_file)
    properties_file = technology.eff_layer_properties_file()
    print(f"xor: layer names from {properties_file}")

    # Read names and sources
    table = {}
    try:
        root = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise XorError(f"cannot read the kit's layer table: {error}")
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip().split("@")[0]
        layer, _, datatype = source.partition("/")
        if not (name and layer.isdigit() and datatype.isdigit()):
            continue
        table[(int(layer), int(datatype))] = name

    # Require the classes' layers
    names = set(table.values())
    needed = [f"{layer}.drawing" for layer in sorted(WIRING_LAYERS)] + ["Activ.drawing", "GatPoly.drawing", "Cont.drawing"]
    missing = [name for name in needed if name not in names]
    if missing:
        raise XorError(f"the kit's layer table has no {', '.join(missing)}")
    print(f"xor: {len(table)} layer/datatype names in the kit's table")
    return table


def classify(name):
    layer, _, purpose = name.partition(".")
    return WIRING if layer in WIRING_LAYERS and purpose in WIRING_PURPOSES else BASE


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise XorError(f"{path} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise XorError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise XorError(f"{path} has no top cell {top_name}")
    print(f"xor: read {path}, {layout.cells()} cells, {top.child_instances()} instances in {top_name}")
    return layout, top


def name_layers(layouts, table, unnamed_allowed):
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    names = {}
    unnamed = []
    for layer in layers:
        if layer in table:
            names[layer] = table[layer]
        elif layer in unnamed_allowed:
            names[layer] = "unnamed"
            print(f"xor: {layer[0]}/{layer[1]} has no name in the kit's table, compared as a base layer")
        else:
            unnamed.append(f"{layer[0]}/{layer[1]}")
    if unnamed:
        raise XorError(f"{len(unnamed)} layers cannot be named from the kit's table: {', '.join(unnamed)}")
    return layers, names


def summarize_instances(layouts, tops, names, labels):
    # Sort masters by layer class
    def has_base_shapes(layout, cell):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if classify(names[(info.layer, info.datatype)]) == BASE and not cell.begin_shapes_rec(index).at_end():
                return True
        return False

    counters = []
    device_masters = set()
    for layout, top in zip(layouts, tops):
        counter = collections.Counter()
        for cell_index in top.each_child_cell():
            cell = layout.cell(cell_index)
            if has_base_shapes(layout, cell):
                device_masters.add(cell.name)
        for instance in top.each_inst():
            key = (instance.cell.name, str(instance.cplx_trans))
            if instance.is_regular_array():
                key += (str(instance.a), str(instance.b), instance.na, instance.nb)
            counter[key] += 1
        counters.append(counter)

    # Report one-sided instances
    lines = []
    for own, other, label in ((counters[0], counters[1], labels[0]), (counters[1], counters[0], labels[1])):
        only = own - other
        devices = collections.Counter(key[0] for key in only.elements() if key[0] in device_masters)
        wiring = sum(count for key, count in only.items() if key[0] not in device_masters)
        masters = ", ".join(f"{master} {count}" for master, count in devices.most_common(8))
        if len(devices) > 8:
            masters += f" and {len(devices) - 8} more masters"
        lines.append(f"xor: {sum(devices.values())} device-cell instances only in the {label}"
                     + (f" ({masters})" if masters else "") + f", {wiring} wiring-cell instances")
    return lines


# Compare texts apart from the XOR, which sees only polygons. Equal flat
# listings settle most layers without building the multisets.
def compare_texts(layouts, tops, indexes):
    texts = [kdb.Texts(layout.begin_shapes(top, index)) for layout, top, index in zip(layouts, tops, indexes)]
    counts = [collection.count() for collection in texts]
    if counts == [0, 0]:
        return 0, 0
    if counts[0] == counts[1] and texts[0].to_s(counts[0] + 1) == texts[1].to_s(counts[1] + 1):
        return 0, 0

    # Count differing texts
    keys = [collections.Counter(str(text) for text in collection.each()) for collection in texts]
    return sum((keys[0] - keys[1]).values()), sum((keys[1] - keys[0]).values())


def compare(reference_path, revision_path, top_name, threads, tile_um, unnamed_allowed, output_folder=None):
    start = time.time()
    table = read_layer_table()
    reference, reference_top = read_layout(reference_path, top_name)
    revision, revision_top = read_layout(revision_path, top_name)
    if abs(reference.dbu - revision.dbu) > 1e-12:
        raise XorError(f"database units differ: {reference.dbu} and {revision.dbu} um")
    dbu = reference.dbu
    layouts = (reference, revision)
    tops = (reference_top, revision_top)
    layers, names = name_layers(layouts, table, unnamed_allowed)
    print(f"xor: {len(layers)} layer/datatypes in the two files")

    # Compare top instances
    print("xor: comparing the tops' instances")
    instance_lines = summarize_instances(layouts, tops, names, ("reference", "revision"))

    # XOR all layers in tiles
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = dbu
    outputs = []
    script = []
    for number, (layer, datatype) in enumerate(layers):
        processor.input(f"reference{number}", reference.begin_shapes(reference_top, reference.layer(layer, datatype)))
        processor.input(f"revision{number}", revision.begin_shapes(revision_top, revision.layer(layer, datatype)))
        region = kdb.Region()
        outputs.append(region)
        processor.output(f"difference{number}", region)
        script.append(f"_output(difference{number}, reference{number} ^ revision{number})")
    processor.queue("; ".join(script))
    xor_start = time.time()
    print(f"xor: XOR of {len(layers)} layers in {tile_um:g} um tiles with {threads} threads")
    processor.execute("layer XOR")
    xor_seconds = time.time() - xor_start
    print(f"xor: XOR took {xor_seconds:.0f} s")

    # Measure each layer
    rows = []
    for (layer, datatype), region in zip(layers, outputs):
        region.merge()
        texts = compare_texts(layouts, tops, (reference.layer(layer, datatype), revision.layer(layer, datatype)))
        name = names[(layer, datatype)]
        rows.append({"gds": f"{layer}/{datatype}", "name": name, "class": classify(name),
                     "area": region.area() * dbu * dbu, "polygons": region.count(), "texts": texts})
    differing = [row for row in rows if row["polygons"] or any(row["texts"])]
    wiring = [row for row in differing if row["class"] == WIRING]
    base = [row for row in differing if row["class"] == BASE]

    # Write table and summary
    header = f"{'layer':<8} {'name':<18} {'class':<10} {'area_um2':>12} {'polygons':>9} {'texts_ref':>9} {'texts_rev':>9}"
    lines = [f"xor: reference {reference_path}", f"xor: revision {revision_path}", f"xor: top {top_name}",
             f"xor: {len(layers)} layer/datatypes compared, {len(differing)} differ", header]
    for row in differing:
        lines.append(f"{row['gds']:<8} {row['name']:<18} {row['class']:<10} {row['area']:>12.3f} {row['polygons']:>9}"
                     f" {row['texts'][0]:>9} {row['texts'][1]:>9}")
    lines += instance_lines
    lines.append(f"xor: {len(wiring)} metal/via layers differ: "
                 + (", ".join(f"{row['name']} ({row['gds']})" for row in wiring) or "none"))
    lines.append(f"xor: {len(base)} base layers differ: "
                 + (", ".join(f"{row['name']} ({row['gds']})" for row in base) or "none"))
    total_seconds = time.time() - start
    lines.append(f"xor: {total_seconds:.0f} s in all, {xor_seconds:.0f} s of XOR with {threads} threads")
    lines.append("xor: FAIL, base layers differ" if base else "xor: PASS, no base layer differs")
    for line in lines[4:]:
        print(line)
    if output_folder:
        os.makedirs(output_folder, exist_ok=True)
        with open(os.path.join(output_folder, "xor.txt"), "w") as report:
            report.write("\n".join(lines) + "\n")
        with open(os.path.join(output_folder, "layers.txt"), "w") as listing:
            listing.writelines(f"{row['name']} {row['gds']} {row['class']}\n" for row in differing)
        print(f"xor: table in {output_folder}/xor.txt, differing layers in {output_folder}/layers.txt")
    return base, wiring


def self_test(gds_path, top_name, threads, tile_um, unnamed_allowed):
    table = read_layer_table()
    device_layers = [next(layer for layer, name in table.items() if name == wanted) for wanted in ("GatPoly.drawing", "Cont.drawing")]
    passed = True
    with tempfile.TemporaryDirectory(prefix="gds_xor_") as folder:
        # Move one logic cell
        layout, top = read_layout(gds_path, top_name)
        device_indexes = [layout.find_layer(*layer) for layer in device_layers]
        if None in device_indexes:
            raise XorError(f"{gds_path} lacks GatPoly or Cont, so no logic cell can be moved")
        leaf_masters = [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).child_instances() == 0]
        leaf_masters = [cell for cell in leaf_masters if not cell.shapes(device_indexes[0]).is_empty()]
        if not leaf_masters:
            raise XorError(f"{top_name} has no leaf cell with GatPoly")

        # Pick the leaf cell with the most contacts, which is a logic cell,
        # because fillers carry GatPoly and contacts too
        master = max(leaf_masters, key=lambda cell: (cell.shapes(device_indexes[1]).size(), cell.name))
        moved = next(instance for instance in top.each_inst() if instance.cell_index == master.cell_index())
        print(f"self-test: moving {moved.cell.name} at {moved.dcplx_trans} by {MOVE_UM} um in x")
        top.transform(moved, kdb.DTrans(kdb.DVector(MOVE_UM, 0)))
        moved_path = os.path.join(folder, "moved.gds")
        layout.write(moved_path)

        # Expect the move to fail
        print("self-test: XOR against the copy with a moved cell")
        base, _ = compare(gds_path, moved_path, top_name, threads, tile_um, unnamed_allowed)
        if base:
            print(f"self-test: the moved cell failed on {len(base)} base layers ({', '.join(row['name'] for row in base)}), as it must")
        else:
            print("self-test: FAIL, the moved cell passed")
            passed = False

        # Expect no self difference
        print("self-test: XOR of the file against itself")
        base, wiring = compare(gds_path, gds_path, top_name, threads, tile_um, unnamed_allowed)
        if base or wiring:
            print(f"self-test: FAIL, the file differs from itself on {len(base) + len(wiring)} layers")
            passed = False
        else:
            print("self-test: the file against itself has no differing layer, as it must")

        # Expect unusable inputs to fail
        unnamed_layer = next(layer for layer in range(255, 0, -1) if (layer, 0) not in table and (layer, 0) not in unnamed_allowed)
        top.shapes(layout.layer(unnamed_layer, 0)).insert(kdb.Box(0, 0, 1000, 1000))
        unnamed_path = os.path.join(folder, "unnamed.gds")
        layout.write(unnamed_path)
        broken_path = os.path.join(folder, "broken.gds")
        with open(broken_path, "wb") as broken:
            broken.write(b"\x00\x06\x00\x02\x00\x07 not a stream")
        faults = [(f"a shape on layer {unnamed_layer}/0", unnamed_path, top_name),
                  ("a missing top cell", gds_path, f"{top_name}_missing"),
                  ("an unreadable file", broken_path, top_name)]
        for what, path, top_cell in faults:
            print(f"self-test: {what}")
            try:
                compare(gds_path, path, top_cell, threads, tile_um, unnamed_allowed)
                print(f"self-test: FAIL, {what} was compared")
                passed = False
            except XorError as error:
                print(f"self-test: {what} stopped the check ({error}), as it must")
    print("self-test: PASS" if passed else "self-test: FAIL")
    return passed


def parse_layer(text):
    layer, _, datatype = text.partition("/")
    if not (layer.isdigit() and datatype.isdigit()):
        raise argparse.ArgumentTypeError(f"{text} is not layer/datatype")
    return int(layer), int(datatype)


parser = argparse.ArgumentParser()
parser.add_argument("--self-test", action="store_true")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile-um", type=float, default=200.0)
parser.add_argument("--unnamed", type=parse_layer, action="append", default=[])
parser.add_argument("--output", default=None)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()
try:
    if arguments.self_test:
        if len(arguments.files) != 2:
            parser.error("--self-test takes a GDS file and the top cell")
        sys.exit(0 if self_test(*arguments.files, arguments.threads, arguments.tile_um, set(arguments.unnamed)) else 1)
    if len(arguments.files) != 3:
        parser.error("give the reference GDS, the revision GDS and the top cell")
    base_layers, _ = compare(*arguments.files, arguments.threads, arguments.tile_um, set(arguments.unnamed), arguments.output)
    sys.exit(1 if base_layers else 0)
except XorError as error:
    print(f"xor: FAIL, {error}")
    sys.exit(2)
