# Merged layout read by KLayout: one top cell named for the block, the abstract's size, the
# partitions and register files placed, no empty cell but those that the kit draws no layout for,
# and a label and a pin shape for every row of the pin order. Run as
# klayout -b -r check_gds.py -rd gds=... -rd lef=... -rd pins=... -rd lyt=... -rd cell=...
#   -rd parts="NAME:COUNT ..." -rd empty="NAME ..."
import re
import sys

import klayout.db as db

misses = []


def finish(summary):
    if misses:
        print(f"gds: MISS: {len(misses)} mismatches, first: {misses[0]}")
        sys.exit(1)
    print(f"gds: pass: {summary}")
    sys.exit(0)


# layer names to GDS numbers, from the technology file that the merge used
with open(lyt) as handle:
    layer_map = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())
    )
if not layer_map:
    raise RuntimeError(f"{lyt}: no layer map")

# size and supply pins of the abstract
with open(lef) as handle:
    lef_text = handle.read()
size = re.search(rf"MACRO {re.escape(cell)}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.S)
if not size:
    raise RuntimeError(f"{lef}: no size of {cell}")
lef_width, lef_height = float(size.group(1)), float(size.group(2))
supplies = set(re.findall(r"PIN (\S+)\s+DIRECTION \w+ ;\s+USE (?:POWER|GROUND) ;", lef_text))

# rows of the pin order
rows = {}
with open(pins) as handle:
    lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
if not lines or lines[0] != "edge,offset_um,pin,direction,layer,x_um,y_um":
    raise RuntimeError(f"{pins}: no header")
for line in lines[1:]:
    fields = line.split(",")
    if len(fields) != 7:
        raise RuntimeError(f"{pins}: line not understood: {line}")
    rows[fields[2]] = (fields[4], float(fields[5]), float(fields[6]))

layout = db.Layout()
layout.read(gds)
dbu = layout.dbu

tops = [top.name for top in layout.top_cells()]
if tops != [cell]:
    misses.append(f"top cells {tops}, not {cell} alone")
    finish("")
top = layout.top_cell()

box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - lef_width) > 0.001 or abs(box.height() - lef_height) > 0.001:
    misses.append(f"extent {box}, the abstract is {lef_width} x {lef_height} um")


# placements of a cell across the hierarchy, counted once a cell
def placements(parent, target, known):
    if parent.cell_index() in known:
        return known[parent.cell_index()]
    count = 0
    for instance in parent.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name == target:
            count += instance.size()
        else:
            count += instance.size() * placements(child, target, known)
    known[parent.cell_index()] = count
    return count


found_parts = []
for entry in parts.split():
    name, expected = entry.split(":")
    count = placements(top, name, {})
    found_parts.append(f"{count} {name}")
    if count != int(expected):
        misses.append(f"{count} placements of {name}, not {expected}")

# cells without layout
allowed_empty = set(empty.split())
empty_cells = sorted(each.name for each in layout.each_cell() if each.bbox().empty())
for name in empty_cells:
    if name not in allowed_empty:
        misses.append(f"cell {name} has no layout")

# labels and pin shapes at the top
labels = {}
for name, (layer, datatype) in layer_map.items():
    if not name.endswith(".LABEL"):
        continue
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            text = shape.text
            labels.setdefault(text.string, []).append((name[: -len(".LABEL")], text.x * dbu, text.y * dbu))

pin_shapes = {}
for pin, (layer, x, y) in rows.items():
    found = labels.get(pin, [])
    if len(found) != 1:
        misses.append(f"{pin} has {len(found)} labels")
        continue
    label_layer, label_x, label_y = found[0]
    if label_layer != layer or abs(label_x - x) > 0.001 or abs(label_y - y) > 0.001:
        misses.append(f"{pin} is labelled on {label_layer} at {label_x:.3f} {label_y:.3f}, the pin order has {layer} {x:.3f} {y:.3f}")
        continue
    if layer not in pin_shapes:
        pin_layer, pin_datatype = layer_map[f"{layer}.PIN"]
        index = layout.find_layer(pin_layer, pin_datatype)
        pin_shapes[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()
    point = db.Point(round(x / dbu), round(y / dbu))
    if not pin_shapes[layer].interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count():
        misses.append(f"{pin} has no pin shape on {layer} under its label")
for name in labels:
    if name not in rows and name not in supplies:
        misses.append(f"label {name} names no pin")

finish(f"{cell} alone at the top, {box.width():.3f} x {box.height():.3f} um, {', '.join(found_parts)}, "
       f"{len(rows)} signal pins labelled; empty cells {', '.join(empty_cells) or 'none'}")
