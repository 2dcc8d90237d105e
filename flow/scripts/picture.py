import sys

import klayout.db as db
import klayout.lay as lay

# layer name part, colour, dither pattern
STYLES = [
    (".PIN", "#d62728", 0),
    ("OUTLINE", "#000000", 1),
]


def add_layer(view, source, colour, dither):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    lef_files = sys.argv[3:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_via_geometry = False
    config.macro_resolution_mode = 1
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # one box a cell, drawn flat
    cells = layout.layer(1000, 0)
    macros = layout.layer(1001, 0)
    supply = layout.layer(1002, 0)
    for instance in top.each_inst():
        box = instance.bbox()
        target = macros if box.height() > 10 / layout.dbu else cells
        top.shapes(target).insert(box)
    top.clear_insts()

    # supply pins are long straps: draw them apart from the signal pins
    for index in layout.layer_indexes():
        if (layout.get_info(index).name or "").endswith(".PIN"):
            for shape in list(top.shapes(index).each()):
                box = shape.bbox()
                if max(box.width(), box.height()) > 2 / layout.dbu:
                    top.shapes(supply).insert(box)
                    top.shapes(index).erase(shape)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    add_layer(view, "1000/0@1", "#5b8fd6", 0)
    add_layer(view, "1001/0@1", "#6f6f6f", 5)
    add_layer(view, "1002/0@1", "#e0a0a0", 9)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or ""
        if name.endswith(".LABEL"):
            continue
        for key, colour, dither in STYLES:
            if key in name:
                add_layer(view, f"{info.layer}/{info.datatype}@1", colour, dither)
                break

    view.zoom_fit()
    box = top.dbbox()
    width = 1600
    height = max(200, int(width * box.height() / box.width()))
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main()
