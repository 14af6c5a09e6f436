# GDS copy without one layer

import sys

import klayout.db as db

source, target, layer = sys.argv[1:4]
number, datatype = (int(value) for value in layer.split("/"))

layout = db.Layout()
layout.read(source)
index = layout.find_layer(number, datatype)
if index is None:
    sys.exit(f"gds_drop_layer: {source} has no layer {layer}")

# Clear the layer in every cell
dropped = 0
for cell in layout.each_cell():
    dropped += cell.shapes(index).size()
    cell.shapes(index).clear()

layout.write(target)
print(f"gds_drop_layer: dropped {dropped} shapes of layer {layer} from {target}")
