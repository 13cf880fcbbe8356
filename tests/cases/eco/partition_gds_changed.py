# One box is added inside a cell that the bank partition places, in a copy of the final GDS: the
# partition's GDS is then no longer rev A's. The box lies inside the cell's shapes on its layer,
# so no bounding box changes.
import klayout.db as db

layout = db.Layout()
layout.read(source)
bank = layout.cell("hitbuf_bank")
target = None
for index in bank.each_child_cell():
    cell = layout.cell(index)
    layers = [layer for layer in layout.layer_indexes() if cell.shapes(layer).size() > 2]
    if layers:
        target = cell
        layer = layers[0]
        break
box = target.bbox_per_layer(layer)
target.shapes(layer).insert(db.Box(box.left + 1, box.bottom + 1, box.left + 5, box.bottom + 5))
print(f"one box added in {target.name} on {layout.get_info(layer)}")
layout.write(results + "/final.gds")
