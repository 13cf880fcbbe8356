# The partitions' cells in rev B's final GDS equal those in rev A's, shape for shape, with every
# cell below them. Run by the layout viewer in batch mode with reva, revb and partitions given.
# A layer that only one file defines counts only if a partition has a shape on it.
import sys
import klayout.db as db

rev_a = db.Layout()
rev_b = db.Layout()
try:
    rev_a.read(reva)
    rev_b.read(revb)
except Exception as error:
    print(f"MISS  partition cells in the final GDS: could not run: {error}")
    sys.exit(1)


def shapes_on(layout, cell, info):
    layer = layout.find_layer(info)
    if layer is None:
        return 0
    return sum(1 for _ in cell.begin_shapes_rec(layer).each())


# differences that LayoutDiff reports, by event; the walk's own begin and end events are none
found = []
layers_in_one = []
walk_events = {"on_begin_cell", "on_end_cell", "on_begin_layer", "on_end_layer"}
diff = db.LayoutDiff()
for event in dir(diff):
    if not event.startswith("on_") or event in walk_events or event.startswith("on_end_"):
        continue
    if event in ("on_layer_in_a_only", "on_layer_in_b_only"):
        side = event[len("on_layer_in_")]
        getattr(diff, event).add(lambda info, side=side: layers_in_one.append((side, info.dup())))
    else:
        getattr(diff, event).add(lambda *args, event=event: found.append(event))

differences = []
for name in partitions.split():
    cell_a = rev_a.cell(name)
    cell_b = rev_b.cell(name)
    if cell_a is None or cell_b is None:
        differences.append(f"{name} is missing from {'rev A' if cell_a is None else 'rev B'}")
        continue
    if len(list(cell_a.each_child_cell())) == 0 or cell_a.bbox().empty():
        differences.append(f"{name} is empty in rev A")
        continue
    found.clear()
    layers_in_one.clear()
    diff.compare(cell_a, cell_b, 0)
    for side, info in layers_in_one:
        layout, cell = (rev_a, cell_a) if side == "a" else (rev_b, cell_b)
        count = shapes_on(layout, cell, info)
        if count > 0:
            found.append(f"{count} shapes on {info} in rev {side.upper()} only")
    if found:
        kinds = sorted(set(found))
        differences.append(f"{name} differs ({len(found)} differences: {', '.join(kinds[:4])})")

if differences:
    print("MISS  partition cells in the final GDS: " + "; ".join(differences))
    sys.exit(1)
print(f"pass  partition cells in the final GDS: {', '.join(partitions.split())} and every cell below them equal rev A's")
