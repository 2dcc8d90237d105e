import sys

import klayout.lay as lay

# picture of a GDS with the kit's layer colours
gds_file, layer_file, out_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()

# routing and power layers only, so the wires show over the cells
# At the top the M8 and M9 straps cover a third of the block, so its picture leaves them out.
shown = {19, 20, 30, 40, 50, 60, 70, 80, 90}
if len(sys.argv) > 5:
    shown = {int(layer) for layer in sys.argv[5].split(",")}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    iterator.next()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out_file, width, height)
