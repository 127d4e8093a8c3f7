#!/usr/bin/env python3
# ------------------------------------------------------------------
# render.py  layout picture of a placed DEF
# ------------------------------------------------------------------
"""Usage: render.py [--routed] DEF PNG LEF...

Draws cell outlines, macros, pins and the supply straps, without the
cells' own metal, so that the floorplan can be read at page size. With
--routed it draws the routing layers M2 to M7 and the macros instead,
without the cells, so that the wiring's density can be read.
"""

import sys

import klayout.db as db
import klayout.lay as lay

# Macros show as their M4 obstruction, cells as hollow outlines
SHOWN = ("M4", "M5", "M6", "OUTLINE")
SHOWN_ROUTED = ("M2", "M3", "M4", "M5", "M6", "M7")


def main():
    arguments = sys.argv[1:]
    routed = arguments[:1] == ["--routed"]
    if routed:
        arguments = arguments[1:]
    def_path, png_path, lefs = arguments[0], arguments[1], arguments[2:]
    shown = SHOWN_ROUTED if routed else SHOWN
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    # Only the LEFs given: the DEF's folder also holds abstracts
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()

    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        name = properties.source_name or properties.name or properties.source
        layer = name.upper().split()[0] if name else ""
        properties.visible = any(layer == word or layer.startswith(word + ".")
                                 or layer.startswith(word + "/") for word in shown) \
            or (not routed and layer.startswith("OUTLINE"))
        if layer.startswith("OUTLINE"):
            properties.frame_color = 0x203050
            properties.dither_pattern = 1
        view.set_layer_properties(layers, properties)
        layers.next()

    # Picture of the layout's own proportions, 1300 pixels on its longer
    # side
    box = view.active_cellview().layout().top_cell().bbox()
    longer = max(box.width(), box.height())
    width = max(300, round(1300 * box.width() / longer))
    height = max(300, round(1300 * box.height() / longer))
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main()
