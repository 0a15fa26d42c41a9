#!/usr/bin/env python3
# Masks changed between two GDS files

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    sys.exit("masks: FAIL, this Python (%s) has no klayout module" % sys.executable)

VIA_PREFIX = "VIA_"


def fail(message):
    print("masks: FAIL, " + message)
    sys.exit(2)


def layer_names(pdk_root):
    # GDS layer and datatype to the kit's name, from its KLayout layer properties
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        fail("no layer properties at %s" % path)
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    if not names:
        fail("%s names no layer" % path)
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s (%s)" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells (%s), not one" % (path, len(tops), " ".join(cell.name for cell in tops[:5])))
    return layout


def is_via(cell):
    return cell.name.startswith(VIA_PREFIX) and cell.child_cells() == 0


def layer_indexes(layout):
    # Layer and datatype to the layout's own index
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def instance_key(layout, instance):
    key = "%s %s" % (layout.cell(instance.cell_index).name, instance.cplx_trans)
    if instance.is_regular_array():
        key += " [%s %s %d %d]" % (instance.a, instance.b, instance.na, instance.nb)
    return key


def cell_digest(layout, cell, indexes):
    # Digest of a cell's own shapes and its instance list, in an order of its own
    digest = hashlib.sha256()
    for layer in sorted(indexes):
        shapes = cell.shapes(indexes[layer])
        if shapes.is_empty():
            continue
        digest.update(("layer %d/%d\n" % layer).encode())
        digest.update("\n".join(sorted(str(shape) for shape in shapes.each())).encode())
    keys = sorted(instance_key(layout, instance) for instance in cell.each_inst())
    digest.update(("\ninstances\n" + "\n".join(keys)).encode())
    return digest.hexdigest()


def touched_layers(layout, cell, indexes):
    # Layers with a shape anywhere in a cell's tree
    return {layer for layer, index in indexes.items() if not cell.bbox_per_layer(index).empty()}


def own_shapes(layout, cell):
    # A new cell that holds a cell's own shapes and the via cells that it places, flattened
    # Routers write each via as a cell of its own, so a via placed in the cell counts as the cell's own shape.
    flat = layout.create_cell("$flat$" + cell.name)
    flat.copy_shapes(cell)
    for instance in cell.each_inst():
        if is_via(layout.cell(instance.cell_index)):
            flat.insert(instance.cell_inst)
    flat.flatten(False)
    return flat


def compare_layer(first_layout, first_flat, second_layout, second_flat, first_index, second_index):
    # Polygons and texts of one layer in two flattened cells, as the XOR of what differs
    # Polygons found in both are set aside, and the XOR is taken only where the rest lies, because it is exact there
    # and a flat XOR of a full layer takes seconds on every layer.
    def polygons(flat, index):
        return db.Region(flat.shapes(index)) if index is not None else db.Region()

    def texts(flat, index):
        if index is None:
            return collections.Counter()
        return collections.Counter(str(shape.text) for shape in flat.shapes(index).each(db.Shapes.STexts))

    first = polygons(first_flat, first_index)
    second = polygons(second_flat, second_index)
    first_only = first.not_in(second)
    second_only = second.not_in(first)
    result = {"shapes": (first.count(), second.count()), "only": (first_only.count(), second_only.count()),
              "xor_polygons": 0, "xor_area": 0.0, "texts": 0}
    if not first_only.is_empty() or not second_only.is_empty():
        changed = (first_only + second_only).merged()
        xor = (first.interacting(changed) ^ second.interacting(changed)) & changed
        xor.merge()
        result["xor_polygons"] = xor.count()
        result["xor_area"] = xor.area() * first_layout.dbu * first_layout.dbu
    first_texts = texts(first_flat, first_index)
    second_texts = texts(second_flat, second_index)
    result["texts"] = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
    return result


def compare_cell(first_layout, second_layout, name, layers, first_indexes, second_indexes):
    # Placed cells and every layer of one cell found in both files
    first_cell = first_layout.cell(name)
    second_cell = second_layout.cell(name)
    changed = collections.defaultdict(set)
    report = {"layers": {}, "instances": []}

    # Compare the placed cells other than vias
    def placed(layout, cell):
        return collections.Counter(instance_key(layout, instance) for instance in cell.each_inst()
                                   if not is_via(layout.cell(instance.cell_index)))
    first_placed = placed(first_layout, first_cell)
    second_placed = placed(second_layout, second_cell)
    for side, extra, layout, indexes in (("first", first_placed - second_placed, first_layout, first_indexes),
                                         ("second", second_placed - first_placed, second_layout, second_indexes)):
        for key, count in sorted(extra.items()):
            child = layout.cell(key.split(" ", 1)[0])
            touched = touched_layers(layout, child, indexes)
            report["instances"].append((side, key, count, touched))
            for layer in touched:
                changed[layer].add("instance")

    # Compare each layer's shapes and vias
    first_flat = own_shapes(first_layout, first_cell)
    second_flat = own_shapes(second_layout, second_cell)
    for layer in layers:
        result = compare_layer(first_layout, first_flat, second_layout, second_flat,
                               first_indexes.get(layer), second_indexes.get(layer))
        report["layers"][layer] = result
        if result["xor_polygons"]:
            changed[layer].add("xor")
        if result["texts"]:
            changed[layer].add("texts")
    first_layout.delete_cell(first_flat.cell_index())
    second_layout.delete_cell(second_flat.cell_index())
    report["changed"] = changed
    return report


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def name_of(layer, names):
    return names.get(layer, "%d/%d" % layer)


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and cell by cell")
    parser.add_argument("first", help="GDS file before the change")
    parser.add_argument("second", help="GDS file after the change")
    parser.add_argument("--allow", nargs="*", default=None, metavar="LAYER",
                        help="layers that may differ, by kit name (Metal2.drawing) or layer/datatype (10/0)")
    parser.add_argument("--same-cells", action="store_true",
                        help="fail unless every cell other than the top and the vias is the same in both files")
    parser.add_argument("--merged", nargs="*", default=[], metavar="CELL",
                        help="cells merged from another layout in each file, left out with every cell only they place")
    parser.add_argument("--list", help="file to write the changed layers to, one a line")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    arguments = parser.parse_args()
    names = layer_names(arguments.pdk_root)
    start = time.time()

    # Resolve the allowed layers
    allowed = set()
    by_name = {name: layer for layer, name in names.items()}
    for entry in arguments.allow or []:
        if entry in by_name:
            allowed.add(by_name[entry])
        elif entry.count("/") == 1 and all(part.isdigit() for part in entry.split("/")):
            allowed.add(tuple(int(part) for part in entry.split("/")))
        else:
            fail("--allow %s is neither a layer name of the kit nor layer/datatype" % entry)

    # Read both files
    print("masks: reading %s" % arguments.first)
    first_layout = read_layout(arguments.first)
    print("masks: reading %s" % arguments.second)
    second_layout = read_layout(arguments.second)
    if first_layout.dbu != second_layout.dbu:
        fail("database units differ (%g and %g um)" % (first_layout.dbu, second_layout.dbu))
    first_top = first_layout.top_cell()
    second_top = second_layout.top_cell()
    if first_top.name != second_top.name:
        fail("top cells differ (%s and %s)" % (first_top.name, second_top.name))
    first_indexes = layer_indexes(first_layout)
    second_indexes = layer_indexes(second_layout)
    layers = sorted(set(first_indexes) | set(second_indexes))
    print("masks: top %s, %d and %d cells, %d layers, read in %.1f s" % (
        first_top.name, first_layout.cells(), second_layout.cells(), len(layers), time.time() - start))

    # Set aside the merged cells and every cell that only they place
    def merged_cells(layout, top):
        inside = set()
        outside = set()
        for name in arguments.merged:
            if layout.cell(name) is None:
                fail("merged cell %s is not in %s" % (name, layout.top_cell().name))
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            placed = {cell.name} | {layout.cell(index).name for index in cell.called_cells()}
            (inside if cell.name in arguments.merged else outside).update(placed)
        return inside - outside

    first_merged = merged_cells(first_layout, first_top)
    second_merged = merged_cells(second_layout, second_top)
    if arguments.merged:
        print("masks: merged cells %s set aside, with %d and %d cells that only they place" % (
            " ".join(arguments.merged), len(first_merged) - len(arguments.merged),
            len(second_merged) - len(arguments.merged)))

    # Compare every cell other than the top by its own digest
    first_names = {cell.name for cell in first_layout.each_cell()} - {first_top.name} - first_merged
    second_names = {cell.name for cell in second_layout.each_cell()} - {second_top.name} - second_merged
    differing = []
    for name in sorted(first_names & second_names):
        if cell_digest(first_layout, first_layout.cell(name), first_indexes) != \
           cell_digest(second_layout, second_layout.cell(name), second_indexes):
            differing.append(name)
    print("masks: %d cells in both files, %d differ; %d only in the first, %d only in the second (%.1f s)" % (
        len(first_names & second_names), len(differing), len(first_names - second_names),
        len(second_names - first_names), time.time() - start))
    for name in sorted(first_names - second_names):
        print("masks: cell %s only in the first file" % name)
    for name in sorted(second_names - first_names):
        print("masks: cell %s only in the second file" % name)

    # Compare the top, then each differing cell, layer by layer
    # A cell found in one file only is placed by a cell that differs, so it counts where it is placed.
    changes = collections.defaultdict(list)
    reports = {}
    for name in [first_top.name] + differing:
        cell_start = time.time()
        report = compare_cell(first_layout, second_layout, name, layers, first_indexes, second_indexes)
        reports[name] = report
        for layer in report["changed"]:
            changes[layer].append(name)
        placements = [(first_layout.cell(parent.parent_cell_index()).name, parent.child_inst().trans.disp)
                      for parent in first_layout.cell(name).each_parent_inst()] if name != first_top.name else []
        where = ", placed in " + " and ".join("%s at (%.3f, %.3f) um" % (
            parent, point.x * first_layout.dbu, point.y * first_layout.dbu)
            for parent, point in placements[:3]) if placements else ""
        role = "top" if name == first_top.name else "cell"
        print("masks: %s %s%s, %s (%.1f s)" % (
            role, name, where, ("differs on " + " ".join(name_of(layer, names) for layer in sorted(report["changed"])))
            if report["changed"] else "same", time.time() - cell_start))
        placed = collections.Counter()
        placed_layers = collections.defaultdict(set)
        for side, key, count, touched in report["instances"]:
            placed[(side, key.split(" ", 1)[0])] += count
            placed_layers[side] |= touched
        for side in ("first", "second"):
            cells = sorted((cell, count) for (placed_side, cell), count in placed.items() if placed_side == side)
            if cells:
                print("masks:   placed only in the %s file: %s, on %s" % (
                    side, ", ".join("%d %s" % (count, cell) for cell, count in cells),
                    " ".join(name_of(layer, names) for layer in sorted(placed_layers[side]))))

    # Print every layer of the top, and the differing cells on it
    print("masks: %-22s %-7s %-8s %10s %10s %8s %8s %12s %6s  %s" % (
        "layer", "gds", "verdict", "top 1st", "top 2nd", "only 1st", "only 2nd", "xor um2", "xor", "cells"))
    top_layers = reports[first_top.name]["layers"]
    for layer in layers:
        result = top_layers[layer]
        cells = [name for name in changes.get(layer, []) if name != first_top.name]
        verdict = "differs" if layer in changes else "same"
        print("masks: %-22s %-7s %-8s %10d %10d %8d %8d %12.3f %6d  %s" % (
            name_of(layer, names), "%d/%d" % layer, verdict, result["shapes"][0], result["shapes"][1],
            result["only"][0], result["only"][1], result["xor_area"], result["xor_polygons"],
            " ".join(cells) + (" texts %d" % result["texts"] if result["texts"] else "")))
    for name in differing:
        for layer in sorted(reports[name]["layers"]):
            result = reports[name]["layers"][layer]
            if result["xor_polygons"] or result["texts"]:
                print("masks:   in %s: %-22s xor %d polygons, %.3f um2, texts %d" % (
                    name, name_of(layer, names), result["xor_polygons"], result["xor_area"], result["texts"]))

    # Write and judge the changed layers
    changed = sorted(changes)
    print("masks: cells that differ: %s" % (" ".join(name for name in differing if reports[name]["changed"]) or "none"))
    print("masks: changed layers: %s" % (" ".join(name_of(layer, names) for layer in changed) or "none"))
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("# Generated by tests/release/mask_diff.py: layers that differ between two GDS files\n")
            for label, path in (("from", arguments.first), ("to", arguments.second)):
                handle.write("# %s %s, sha256 %s\n" % (label, os.path.basename(path), file_digest(path)))
            handle.write("# layer, GDS layer/datatype, cells where it differs\n")
            for layer in changed:
                handle.write("%s %d/%d %s\n" % (name_of(layer, names), layer[0], layer[1], " ".join(changes[layer])))
    print("masks: %.1f s in all" % (time.time() - start))
    failed = False
    if arguments.allow is not None:
        refused = [layer for layer in changed if layer not in allowed]
        if refused:
            print("masks: FAIL, changed outside the allowed layers: %s" % " ".join(name_of(layer, names)
                                                                             for layer in refused))
            failed = True

    # Judge the cells below the top
    # A via that only one file has belongs to a changed route, and any other cell must be in both and the same.
    if arguments.same_cells:
        unequal = differing + sorted(name for name in first_names ^ second_names
                                     if not name.startswith(VIA_PREFIX))
        if unequal:
            print("masks: FAIL, cells below the top differ: %s" % " ".join(unequal))
            failed = True
    if failed:
        return 1
    if arguments.allow is not None or arguments.same_cells:
        print("masks: PASS, %s" % " and ".join(
            (["every changed layer is allowed"] if arguments.allow is not None else []) +
            (["every cell below the top is the same"] if arguments.same_cells else [])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
