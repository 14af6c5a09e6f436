#!/usr/bin/env python3
"""Draw a merged GDS as one small picture, every level of the hierarchy shown.

Usage: gds_picture.py GDS LAYER_PROPERTIES PNG [WIDTH]

The picture shows the layers from the first metal up, with the cells'
insides drawn, so that the partitions' contents, the SRAM rows and the port
sides can be seen. Fails if the GDS has no top cell or the picture is not
written.
"""
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (4, 5):
    print(__doc__)
    sys.exit(2)
gds, properties, png = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
width = int(sys.argv[4]) if len(sys.argv) == 5 else 900
for path in (gds, properties):
    if not path.is_file():
        print(f"gds_picture: missing {path}")
        sys.exit(1)

view = lay.LayoutView()
view.load_layout(str(gds), True)
view.load_layer_props(str(properties))
layout = view.cellview(0).layout()
tops = layout.top_cells()
if len(tops) != 1:
    print(f"gds_picture: {gds} has {len(tops)} top cells")
    sys.exit(1)
# Show the cell outlines, the second metal, which holds most of the
# cells' local wiring and so shows where logic lies, and the seventh, which
# only the top routes on; the wells, fins and fill that cover the whole die
# are left out
styles = {(235, 0): (0x000000, 1), (20, 0): (0x3060c0, 0), (70, 0): (0xd04020, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in styles
    if key in styles:
        color, pattern = styles[key]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = tops[0].dbbox()
height = max(1, round(width * box.height() / box.width()))
png.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(png), width, height)
if not png.is_file() or png.stat().st_size == 0:
    print(f"gds_picture: no picture written to {png}")
    sys.exit(1)
print(f"gds_picture: {png}, {width} x {height} pixels, {box.width():.1f} x {box.height():.1f} um")
