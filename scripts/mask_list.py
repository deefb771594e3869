#!/usr/bin/env python3
# Mask list after an ECO

import argparse
import csv
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METHOD = ("exact shape-set comparison of flattened polygons per layer/datatype. A polygon differs when "
          "no polygon of the other file's flattened top cell has exactly its geometry. Boxes and paths "
          "count as polygons, texts and properties are left out. A placement of the same cell with the "
          "same transform in both files is not flattened, unless that cell differs between the files.")
GDS_HEADER = b"\x00\x06\x00\x02"
LAYER = re.compile(r"^(\d+)/(\d+)$")


class MaskError(Exception):
    pass


def say(text):
    print(f"mask list: {text}", flush=True)


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def differ(number, noun):
    return f"{counted(number, noun)} {'differs' if number == 1 else 'differ'}"


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def read_names(path):
    """Layer names from a KLayout layer properties file (.lyp)."""
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer names {path}: {error}")
    for entry in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        if not words:
            continue
        if len(words) > 1 and words[-1].lower() == "drawing":
            words = words[:-1]
        name = " ".join([words[0]] + [word.lower() for word in words[1:]])
        names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def read_layers(spec):
    """Layers asked for, from a file or a comma-separated list of NAME=LAYER/DATATYPE or LAYER/DATATYPE."""
    if Path(spec).is_file():
        lines = Path(spec).read_text().splitlines()
    elif re.search(r"\d+/\d+", spec):
        lines = spec.split(",")
    else:
        raise MaskError(f"layer map {spec} is neither a file nor a list of layer/datatype pairs")
    layers = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace("=", " ").replace(",", " ").split()
        if not words:
            continue
        pairs = [word for word in words if LAYER.match(word)]
        if len(pairs) != 1:
            raise MaskError(f"layer map {spec} entry {number} '{line.strip()}' has no single LAYER/DATATYPE")
        key = tuple(int(value) for value in LAYER.match(pairs[0]).groups())
        layers[key] = " ".join(word for word in words if word != pairs[0])
    if not layers:
        raise MaskError(f"layer map {spec} names no layer")
    return layers


def check_gds(path, label):
    if not Path(path).is_file():
        raise MaskError(f"cannot read the {label} GDS {path}: no such file")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise MaskError(f"cannot read the {label} GDS {path}: it does not begin with a GDS header")


def read_layout(path, label):
    say(f"reading {label} {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskError(f"cannot read the {label} GDS {path}: {error}")
    return layout


def top_cell(layout, name, label):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise MaskError(f"the {label} GDS has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = " ".join(cell.name for cell in tops[:5])
        raise MaskError(f"the {label} GDS has {len(tops)} top cells ({listed}), so give --top")
    return tops[0]


def count_shapes(layout, top):
    """Flattened polygon count per layer and top-level placement count per cell."""
    placements = Counter()
    for instance in top.each_inst():
        placements[instance.cell_index] += instance.size()
    occurrences = Counter(placements)
    occurrences[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        times = occurrences[index]
        if index == top.cell_index() or not times:
            continue
        for instance in layout.cell(index).each_inst():
            occurrences[instance.cell_index] += times * instance.size()

    polygons = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        count = 0
        for index, times in occurrences.items():
            if not times:
                continue
            shapes = layout.cell(index).shapes(layer)
            if shapes.size():
                texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
                count += (shapes.size() - texts) * times
        if count:
            polygons[(info.layer, info.datatype)] = polygons.get((info.layer, info.datatype), 0) + count
    return polygons, {layout.cell(index).name: count for index, count in placements.items()}


def find_differences(before, after, top_before, top_after):
    """Run the hierarchical diff and keep what differs in the top cell and which cells differ."""
    only = {"before": {}, "after": {}}
    arrays = {"before": [], "after": []}
    changed = set()
    state = {"cell": None, "top": False, "layer": None}

    def begin_cell(cell_before, cell_after):
        state["cell"] = cell_before.name
        state["top"] = cell_before.cell_index() == top_before.cell_index()

    def begin_layer(info, index_before, index_after):
        state["layer"] = (info.layer, info.datatype)

    def polygon(side):
        def record(shape, property_id):
            if state["top"]:
                only[side].setdefault(state["layer"], db.Region()).insert(shape)
            else:
                changed.add(state["cell"])
        return record

    def instance(side):
        def record(array, property_id):
            if state["top"]:
                arrays[side].append(array.dup())
            else:
                changed.add(state["cell"])
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    diff.on_polygon_in_a_only(polygon("before"))
    diff.on_polygon_in_b_only(polygon("after"))
    diff.on_instance_in_a_only(instance("before"))
    diff.on_instance_in_b_only(instance("after"))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoTextDetails)
    diff.compare(top_before, top_after, flags, 0)
    return only, arrays, changed


def add_flattened(regions, layout, arrays, layers):
    cache = {}
    for array in arrays:
        for key in layers:
            layer = layout.find_layer(*key)
            if layer is None:
                continue
            cached = (array.cell_index, key)
            if cached not in cache:
                cache[cached] = db.Region(layout.cell(array.cell_index).begin_shapes_rec(layer))
            if cache[cached].is_empty():
                continue
            region = regions.setdefault(key, db.Region())
            for trans in array.each_cplx_trans():
                region.insert(cache[cached].transformed(trans))


def absent_count(candidates, layout, top, key):
    """Count the candidate polygons that no flattened polygon of the other file repeats exactly."""
    if candidates is None:
        return 0
    candidates.merged_semantics = False
    layer = layout.find_layer(*key)
    if layer is None:
        return candidates.count()
    nearby = db.Region(db.RecursiveShapeIterator(layout, top, layer, candidates, False))
    nearby.merged_semantics = False
    return candidates.not_in(nearby).count()


def write_table(path, rows, args):
    header = ["layer", "name", "before", "after", "only_before", "only_after", "differ", "note"]
    with open(path, "w", newline="") as table:
        if path.endswith(".csv"):
            table.write(f"# before {args.before}\n# after {args.after}\n# method: {METHOD}\n")
            writer = csv.writer(table)
            writer.writerow(header)
            writer.writerows(rows)
            return
        table.write(f"Mask list\n\nBefore: {args.before}\nAfter:  {args.after}\nMethod: {METHOD}\n\n")
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            table.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the layers whose shapes differ between two GDS files")
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--top", help="top cell (default: the single top cell of each file)")
    parser.add_argument("--layers", help="layers to compare: a file or a list such as M1=19/0,V1=21/0 "
                        "(default: every layer with shapes in either file)")
    parser.add_argument("--names", help="KLayout .lyp file that names the layers "
                        "(default: the ASAP7 one under $FLOW_HOME)")
    parser.add_argument("--via-cells", default="VIA_*",
                        help="name pattern of via cells, whose placements count as wiring (default: VIA_*)")
    parser.add_argument("--output", required=True, help="table, CSV if the name ends in .csv")
    args = parser.parse_args()
    start = time.time()

    try:
        # Name the layers
        names = {}
        platform_names = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/KLayout/asap7.lyp"
        if args.names or ("FLOW_HOME" in os.environ and platform_names.is_file()):
            names = read_names(args.names or platform_names)
            say(f"{len(names)} layer names from {args.names or platform_names}")
        else:
            say("no layer names, so layers without a name in the layer map go by number")
        asked = read_layers(args.layers) if args.layers else {}
        names.update({key: name for key, name in asked.items() if name})

        # Read both files
        check_gds(args.before, "before")
        check_gds(args.after, "after")
        before = read_layout(args.before, "before")
        after = read_layout(args.after, "after")
        if before.dbu != after.dbu:
            raise MaskError(f"the database units differ ({before.dbu} and {after.dbu} um)")
        top_before = top_cell(before, args.top, "before")
        top_after = top_cell(after, args.top, "after")
        say(f"read both files in {time.time() - start:.0f} s, top cells {top_before.name} and {top_after.name}")

        # Count the shapes of each file
        polygons_before, placements_before = count_shapes(before, top_before)
        polygons_after, placements_after = count_shapes(after, top_after)
        for label, polygons, top in (("before", polygons_before, top_before), ("after", polygons_after, top_after)):
            if not polygons:
                raise MaskError(f"the {label} GDS holds no shapes under {top.name}")

        # Choose the layers
        if asked:
            layers = sorted(asked)
            missing = []
            for label, polygons in (("before", polygons_before), ("after", polygons_after)):
                absent = [f"{names.get(key, layer_text(key))} ({layer_text(key)})"
                          for key in layers if key not in polygons]
                if absent:
                    verb = "is" if len(absent) == 1 else "are"
                    missing.append(f"{', '.join(absent)} {verb} missing from the {label} GDS")
            if missing:
                raise MaskError(", and ".join(missing))
            left_out = set(polygons_before) | set(polygons_after)
            left_out -= set(layers)
            if left_out:
                say(f"left out {counted(len(left_out), 'layer')} that the layer map does not name: "
                    + " ".join(names.get(key, layer_text(key)) for key in sorted(left_out)))
        else:
            layers = sorted(set(polygons_before) | set(polygons_after))
        say(f"comparing {len(layers)} layers and the cell hierarchy under {top_before.name}")

        # Compare the hierarchies
        only, arrays, changed = find_differences(before, after, top_before, top_after)
        for name in sorted(changed):
            say(f"cell {name} differs between the files, so each of its placements is flattened")
        affected = set(changed)
        for layout in (before, after):
            for name in changed:
                cell = layout.cell(name)
                if cell is not None:
                    affected |= {layout.cell(index).name for index in cell.caller_cells()}
        affected -= {top_before.name, top_after.name}

        # Flatten the placements that differ
        removed_instances = 0
        added_instances = 0
        via_placements = 0
        for label, layout, top in (("before", before, top_before), ("after", after, top_after)):
            for array in arrays[label]:
                if fnmatch.fnmatchcase(layout.cell(array.cell_index).name, args.via_cells):
                    via_placements += array.size()
                elif label == "before":
                    removed_instances += array.size()
                else:
                    added_instances += array.size()
            differing = [array for array in arrays[label] if layout.cell(array.cell_index).name not in affected]
            for name in affected:
                cell = layout.cell(name)
                if cell is not None:
                    differing += [parent.child_inst().cell_inst for parent in cell.each_parent_inst()
                                  if parent.parent_cell_index() == top.cell_index()]
            say(f"flattening {counted(len(differing), 'placement')} of the {label} GDS")
            add_flattened(only[label], layout, differing, layers)
        say(differ(via_placements, "via placement"))

        # Count the differing polygons
        rows = []
        changed_layers = []
        for key in layers:
            name = names.get(key, layer_text(key))
            removed = absent_count(only["before"].get(key), after, top_after, key)
            added = absent_count(only["after"].get(key), before, top_before, key)
            note = ""
            if key not in polygons_after:
                note = "only in before"
            elif key not in polygons_before:
                note = "only in after"
            rows.append([layer_text(key), name, polygons_before.get(key, 0), polygons_after.get(key, 0),
                         removed, added, removed + added, note])
            if removed + added:
                changed_layers.append(name)
                say(f"{name} {differ(removed + added, 'shape')}" + (f" ({note})" if note else ""))
            else:
                say(f"{name} same")

        # Compare the cell placements
        cells_before = sum(count for name, count in placements_before.items()
                           if not fnmatch.fnmatchcase(name, args.via_cells))
        cells_after = sum(count for name, count in placements_after.items()
                          if not fnmatch.fnmatchcase(name, args.via_cells))
        rows.append(["", "instances", cells_before, cells_after, removed_instances, added_instances,
                     removed_instances + added_instances, differ(len(changed), "cell") if changed else ""])
        say(f"instances {differ(removed_instances + added_instances, 'placement')}")

        write_table(args.output, rows, args)
        say(f"wrote {args.output}")
    except (MaskError, RuntimeError) as error:
        say(f"FAIL, {error}")
        return 1

    listed = " ".join(changed_layers) if changed_layers else "none"
    say(f"{len(changed_layers)} of {counted(len(layers), 'layer')} differ ({listed}), "
        f"instances {differ(removed_instances + added_instances, 'placement')}, {differ(len(changed), 'cell')}, "
        f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
