#!/usr/bin/env python3
# Mask changes between two GDS files

import argparse
import os
import re
import sys
import time

SHAPE_KINDS = (("box", "SBoxes"), ("path", "SPaths"), ("polygon", "SPolygons"))
VIA_PREFIX = "VIA_"


class MaskError(Exception):
    pass


def say(message):
    print("Masks: " + message, flush=True)


# Layer names from the kit's DEF layer map
def read_layer_names(path):
    if not os.path.isfile(path):
        raise MaskError("no layer map %s" % path)
    with open(path) as handle:
        text = handle.read()
    names = {}
    for layer_map in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) *: *(\d+)/(\d+)'", layer_map):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise MaskError("no layer names in %s" % path)
    return names


# Shapes and instances of the top cell, as sorted keys
def read_top(path, top_name, kdb):
    start = time.time()
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError("cannot read %s: %s" % (path, str(error).split("\n")[0]))
    if not layout.has_cell(top_name):
        raise MaskError("%s has no cell %s" % (path, top_name))
    top = layout.cell(top_name)
    say("read %s in %.1f s" % (path, time.time() - start))

    # Key each shape by its geometry alone
    # The DEF reader puts net names on the shapes as properties, and a wire
    # that only changes net leaves the mask as it was. Texts are labels, not
    # mask shapes, so they are left out.
    start = time.time()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys = []
        for kind, flag in SHAPE_KINDS:
            keys.extend(kind + " " + getattr(shape, kind).to_s()
                        for shape in top.shapes(index).each(getattr(kdb.Shapes, flag)))
        if keys:
            keys.sort()
            shapes[(info.layer, info.datatype)] = keys

    # Key each instance by cell name and transformation, arrays included
    cell_names = [layout.cell_name(index) for index in range(layout.cells())]
    instances = []
    placed = {}
    for instance in top.each_inst():
        text = instance.cell_inst.to_s()
        key = cell_names[instance.cell_index] + text[text.index(" "):]
        instances.append(key)
        if instance.has_prop_id():
            placed[key] = instance.property(1)
    instances.sort()

    # Note the layers that each via cell draws on
    via_layers = {}
    for cell in layout.each_cell():
        if cell.name.startswith(VIA_PREFIX):
            via_layers[cell.name] = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                                           for index in layout.layer_indexes()
                                           if not cell.shapes(index).is_empty())
    say("keyed %d shapes and %d instances of %s in %.1f s"
        % (sum(len(keys) for keys in shapes.values()), len(instances), top_name, time.time() - start))
    return {"dbu": layout.dbu, "shapes": shapes, "instances": instances, "placed": placed,
            "via_layers": via_layers}


# Walk two sorted key lists, returning the keys only in each
def difference(before, after):
    removed = []
    added = []
    i = j = 0
    while i < len(before) and j < len(after):
        if before[i] == after[j]:
            i += 1
            j += 1
        elif before[i] < after[j]:
            removed.append(before[i])
            i += 1
        else:
            added.append(after[j])
            j += 1
    removed.extend(before[i:])
    added.extend(after[j:])
    return added, removed


def layer_label(names, layer):
    return names.get(layer, "-"), "%d/%d" % layer


def main():
    parser = argparse.ArgumentParser(description="Shapes and instances added and removed between two GDS files")
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("--top", default="market_pag", help="top cell")
    parser.add_argument("--layer-map", help="KLayout technology file with the DEF layer map")
    arguments = parser.parse_args()
    started = time.time()

    # Load KLayout and the layer names
    try:
        import klayout.db as kdb
    except ImportError:
        raise MaskError("no klayout module in %s (run with $PYTHON_EXE)" % sys.executable)
    layer_map = arguments.layer_map
    if not layer_map:
        if not os.environ.get("FLOW_HOME"):
            raise MaskError("set FLOW_HOME or give --layer-map")
        layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
    names = read_layer_names(layer_map)

    # Check both files before the long reads
    for path in (arguments.before, arguments.after):
        if not os.path.isfile(path):
            raise MaskError("no file %s" % path)
        if not os.access(path, os.R_OK):
            raise MaskError("cannot read %s" % path)

    # Read both files, one at a time to keep one layout in memory
    before = read_top(arguments.before, arguments.top, kdb)
    after = read_top(arguments.after, arguments.top, kdb)
    if before["dbu"] != after["dbu"]:
        raise MaskError("database units differ, %g and %g um" % (before["dbu"], after["dbu"]))

    # Compare each layer as sorted shape lists
    # Sorted lists give exact shape counts, where a Region XOR would give
    # only the changed area.
    start = time.time()
    rows = []
    shape_changes = {}
    for layer in sorted(set(before["shapes"]) | set(after["shapes"])):
        old = before["shapes"].get(layer, [])
        added, removed = difference(old, after["shapes"].get(layer, []))
        rows.append((layer, len(old), len(added), len(removed)))
        if added or removed:
            shape_changes[layer] = (added, removed)

    # Compare the instances
    # The DEF reader names each placed cell in property 1, so a named cell
    # removed in one place and added in another is counted as moved. Vias
    # carry no name.
    added, removed = difference(before["instances"], after["instances"])
    added_names = {after["placed"][key]: key for key in added if key in after["placed"]}
    moved = []
    for key in removed:
        name = before["placed"].get(key)
        new_key = added_names.get(name)
        if name is not None and new_key is not None and new_key.split()[0] == key.split()[0]:
            moved.append((name, key, new_key))
    moved_old = {entry[1] for entry in moved}
    moved_new = {entry[2] for entry in moved}
    added = [key for key in added if key not in moved_new]
    removed = [key for key in removed if key not in moved_old]
    say("compared in %.1f s" % (time.time() - start))

    # Count the changed instances by cell
    by_cell = {}
    for column, keys in ((0, added), (1, removed), (2, [entry[1] for entry in moved])):
        for key in keys:
            counts = by_cell.setdefault(key.split()[0], [0, 0, 0])
            counts[column] += 1
    via_layers = dict(before["via_layers"])
    via_layers.update(after["via_layers"])

    # Write the table
    lines = []
    lines.append("Mask changes of %s" % arguments.top)
    lines.append("Before: %s" % arguments.before)
    lines.append("After: %s" % arguments.after)
    lines.append("")
    lines.append("%-10s %-8s %13s %9s %9s" % ("Layer", "GDS", "Shapes in 1.1", "Added", "Removed"))
    for layer, count, added_count, removed_count in rows:
        name, number = layer_label(names, layer)
        lines.append("%-10s %-8s %13d %9d %9d" % (name, number, count, added_count, removed_count))
    lines.append("")
    lines.append("Instances: %d in 1.1, %d added, %d removed, %d moved"
                 % (len(before["instances"]), len(added), len(removed), len(moved)))
    changed_layers = [layer_label(names, layer)[0] + " (%s)" % layer_label(names, layer)[1]
                      for layer in sorted(shape_changes)]
    lines.append("Layers with changed shapes: %s" % (", ".join(changed_layers) or "none"))
    table_end = len(lines)

    # List the changed instances by cell, with the layers of via cells
    if by_cell:
        lines.append("")
        lines.append("%-40s %-16s %7s %9s %7s" % ("Cell", "Layers", "Added", "Removed", "Moved"))
        for cell in sorted(by_cell):
            layers = " ".join(layer_label(names, layer)[0] for layer in via_layers.get(cell, [])) or "-"
            lines.append("%-40s %-16s %7d %9d %7d" % ((cell, layers) + tuple(by_cell[cell])))

    # List the first changes of each layer
    listed = 10
    for layer in sorted(shape_changes):
        name, number = layer_label(names, layer)
        for word, keys in (("added", shape_changes[layer][0]), ("removed", shape_changes[layer][1])):
            if keys:
                lines.append("")
                lines.append("%s (%s), %d %s%s:" % (name, number, len(keys), word,
                                                    ", the first %d" % listed if len(keys) > listed else ""))
                lines.extend("  " + key for key in keys[:listed])
    for word, keys in (("added", added), ("removed", removed)):
        if keys:
            lines.append("")
            lines.append("Instances %s, %d%s:" % (word, len(keys), ", the first %d" % listed if len(keys) > listed else ""))
            lines.extend("  " + key for key in keys[:listed])
    if moved:
        lines.append("")
        lines.append("Instances moved, %d%s:" % (len(moved), ", the first %d" % listed if len(moved) > listed else ""))
        lines.extend("  %s: %s to %s" % entry for entry in moved[:listed])

    # Write the report and print the table
    lines.append("")
    lines.append("Run time: %.1f s" % (time.time() - started))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[4:table_end]:
        print(line)
    say("wrote %s in %.1f s" % (arguments.report, time.time() - started))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MaskError as error:
        say("FAIL, %s" % error)
        sys.exit(1)
