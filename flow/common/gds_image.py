import re

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# outlines of the hard blocks and their macros, on spare layers of this copy only
block_layer = layout.layer(1001, 0)
macro_layer = layout.layer(1002, 0)
macro_name = re.compile(macros)


def outline(cell, transformation, depth):
    for instance in cell.each_inst():
        child = instance.cell
        placed = transformation * instance.dcplx_trans
        if macro_name.match(child.name):
            top.shapes(macro_layer).insert(placed * child.dbbox())
        elif depth == 0 and not child.name.startswith(("sg13g2_", "VIA_", "via")):
            top.shapes(block_layer).insert(placed * child.dbbox())
            outline(child, placed, depth + 1)


outline(top, pya.DCplxTrans(), 0)


def show(source, fill, frame, dither, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# A source "#a..b" takes hierarchy levels a to b-1, so "#..1" is the top's own
# routing and "#1.." everything inside its cells. Later entries are drawn on top.
view.clear_layers()

# rows
show("8/0 #2..", 0xe6eaef, 0xe6eaef, 0)
show("8/0 #1..2", 0xfbe6cf, 0xfbe6cf, 0)

# routing
show("10/0 #1..", 0xc8d0d8, 0xc8d0d8, 1)
show("30/0 #1..", 0xbcc6d0, 0xbcc6d0, 1)
show("10/0 #..1", 0xf4c193, 0xf4c193, 1)
show("30/0 #..1", 0xeaa566, 0xeaa566, 1)

# macros, blocks and die
show("1002/0", 0x4f6f9f, 0x2f4f7f, 0)
show("1001/0", 0x000000, 0x202020, 1, 2)
show("189/4 #..1", 0x000000, 0x202020, 1, 2)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
box = top.dbbox()
view.save_image(png, int(width), int(int(width) * box.height() / box.width()))
