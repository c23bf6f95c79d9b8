#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

METAL_VIA = re.compile(r"M[1-9]|V[0-8]")
TILE_UM = 20.0


class CompareError(Exception):
    pass


def kit_file(platform_dir, pattern):
    paths = glob.glob(os.path.join(platform_dir, "KLayout", pattern))
    if len(paths) != 1:
        raise CompareError(f"expected one {pattern} under {platform_dir}/KLayout, found {len(paths)}")
    return paths[0]


def layer_names(platform_dir, extra):
    names = {}

    # display names of the layer properties
    path = kit_file(platform_dir, "*.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read {path}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source[1]), int(source[2])), name)

    # the technology's DEF layer map names the die area and a few more
    path = kit_file(platform_dir, "*.lyt")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read {path}: {error}")
    for element in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    for item in extra:
        found = re.fullmatch(r"(\d+)/(\d+)=(\S+)", item)
        if not found:
            raise CompareError(f"--name {item} is not LAYER/DATATYPE=NAME")
        key = (int(found[1]), int(found[2]))
        if key in names:
            raise CompareError(f"--name {item}: {key[0]}/{key[1]} is already {names[key]} in the kit's layer map")
        names[key] = found[3]
    return names


def is_metal(name):
    return METAL_VIA.fullmatch(re.split(r"[\s.]", name)[0]) is not None


def read_stream(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def has_labels(layout, top, index):
    for cell_index in list(top.called_cells()) + [top.cell_index()]:
        for _ in layout.cell(cell_index).shapes(index).each(db.Shapes.STexts):
            return True
    return False


def changed_areas(before, after):
    # Hierarchical diff first: a layer with no difference in any cell or
    # instance is equal as flattened, and a difference in the top cell only
    # needs the xor around it.
    whole = set()
    boxes = collections.defaultdict(list)
    current = {"top": False, "layer": None}
    top_index = before[1].cell_index()

    def mark(key, box):
        if current["top"]:
            boxes[key].append(box.enlarged(1, 1))
        else:
            whole.add(key)

    def begin_cell(cell_before, cell_after):
        current["top"] = cell_before is not None and cell_before.cell_index() == top_index

    def begin_layer(info, index_before, index_after):
        current["layer"] = (info.layer, info.datatype)

    def shape(item, properties):
        mark(current["layer"], item.bbox())

    def instance(stream):
        layout, _, layers = stream

        def changed(array, properties):
            child = layout.cell(array.cell_index)
            for key, index in layers.items():
                if not child.bbox(index).empty():
                    mark(key, array.bbox_per_layer(layout, index))
        return changed

    def cell_alone(stream):
        _, _, layers = stream

        def alone(cell):
            whole.update(key for key, index in layers.items() if not cell.bbox(index).empty())
        return alone

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only", shape)
        setattr(diff, f"on_{kind}_in_b_only", shape)
    diff.on_instance_in_a_only = instance(before)
    diff.on_instance_in_b_only = instance(after)
    diff.on_cell_in_a_only = cell_alone(before)
    diff.on_cell_in_b_only = cell_alone(after)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts)
    diff.compare(before[1], after[1], flags, 0)
    return whole, {key: db.Region(items).merged() for key, items in boxes.items() if key not in whole}


def xor_layers(before, after, checked, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = before[0].dbu
    inputs = []
    results = {}
    script = []
    for number, (key, area) in enumerate(checked.items()):
        for side, (_, top, layers) in (("before", before), ("after", after)):
            if key in layers:
                shapes = top.begin_shapes_rec(layers[key])
                if area is not None:
                    shapes.region = area
            else:
                shapes = db.Region()
            inputs.append(shapes)
            processor.input(f"{side}{number}", shapes)
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        if area is None:
            script.append(f"_output(xor{number}, before{number} ^ after{number})")
        else:
            processor.input(f"area{number}", area)
            script.append(f"_output(xor{number}, (before{number} ^ after{number}) & area{number})")
    if script:
        processor.queue("; ".join(script))
        processor.execute("layer xor")
    return results


def labels(stream, key, area):
    _, top, layers = stream
    if key not in layers:
        return collections.Counter()
    shapes = top.begin_shapes_rec(layers[key])
    if area is not None:
        shapes.region = area
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def compare(arguments):
    if db is None:
        raise CompareError("klayout's Python module is not installed for this interpreter")
    names = layer_names(arguments.platform_dir, arguments.name)
    before = read_stream(arguments.before)
    after = read_stream(arguments.after)
    if before[0].dbu != after[0].dbu:
        raise CompareError(f"database units differ: {before[0].dbu:g} um before, {after[0].dbu:g} um after")

    keys = sorted(set(before[2]) | set(after[2]))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CompareError("no name in the kit's layer map for " + ", ".join(unnamed))

    if arguments.full:
        checked = dict.fromkeys(keys)
    else:
        whole, areas = changed_areas(before, after)
        checked = {}
        for key in keys:
            if key in whole or key not in before[2] or key not in after[2]:
                checked[key] = None
            elif key in areas:
                checked[key] = areas[key]
    results = xor_layers(before, after, checked, arguments.threads)

    lines = [f"before {arguments.before} (top {before[1].name}), after {arguments.after} (top {after[1].name}): "
             f"{len(keys)} layers, {len(checked)} compared by xor"]
    differing = []
    scale = before[0].dbu ** 2
    for key, area in checked.items():
        xor = results[key].merged()
        label_before = label_after = collections.Counter()
        if any(key in stream[2] and has_labels(stream[0], stream[1], stream[2][key]) for stream in (before, after)):
            label_before, label_after = labels(before, key, area), labels(after, key, area)
        only_before = sum((label_before - label_after).values())
        only_after = sum((label_after - label_before).values())
        alone = "" if key in before[2] and key in after[2] else ("only before, " if key in before[2] else "only after, ")
        if xor.is_empty() and not only_before and not only_after and not alone:
            continue
        name = names[key]
        kind = "metal" if is_metal(name) else "base"
        differing.append((name, key, kind))
        lines.append(f"{name:18} {key[0]:>3}/{key[1]:<3} {kind:5}  {alone}xor {xor.area() * scale:.6f} um2 in "
                     f"{xor.count()} polygons, labels {only_before} only before, {only_after} only after")

    base = [f"{name} {key[0]}/{key[1]}" for name, key, kind in differing if kind == "base"]
    listed = ", ".join(f"{name} {key[0]}/{key[1]}" for name, key, _ in differing)
    count = f"{len(differing)} layers differ" if len(differing) > 1 else "1 layer differs"
    if base:
        lines.append(f"layer compare FAIL: {count}, {len(base)} of them base ({', '.join(base)})")
    elif differing:
        lines.append(f"layer compare PASS: {count}, all metal or via ({listed})")
    else:
        lines.append("layer compare PASS: no layer differs")
    return lines, not base


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS streams layer by layer on the flattened top cell "
                                     "and pass only if every layer that differs is a metal or via layer.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--output")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name for a layer that the kit's layer map leaves unnamed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--full", action="store_true", help="xor every layer over the whole chip")
    arguments = parser.parse_args()

    try:
        lines, passed = compare(arguments)
    except (CompareError, RuntimeError) as error:
        lines, passed = [f"layer compare ERROR: {error}"], False
    for line in lines:
        print(line)
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
