"""Draws the cells, macros and pins of a DEF into a small PNG for the README."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
# Outline sizes from the macros' LEFs, in um
MACROS = {"fakeregfile_32x46": (6.08, 16.8), "fakeregfile_128x64": (8.36, 33.6), "fakeram7_128x64": (16.72, 21.6)}

# layer: (fill, frame, dither)
STYLE = {
    "die": (0xffffff, 0x000000, 1),
    "cells": (0x7fa7d0, 0x7fa7d0, 0),
    "taps": (0xb0b0b0, 0xb0b0b0, 0),
    "macros": (0xd0803a, 0x804010, 0),
    "pins": (0xc02020, 0xc02020, 0),
}


def read_def(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
                        f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
                        f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
    config.lef_files += [f"{PLATFORM}/lef/{name}.lef" for name in MACROS]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    source = read_def(arguments.def_file)
    top = source.top_cell()

    # Boxes on one layer per kind
    drawing = db.Layout()
    drawing.dbu = source.dbu
    canvas = drawing.create_cell("layout")
    layers = {name: drawing.layer(index, 0) for index, name in enumerate(STYLE)}
    canvas.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        master = instance.cell.name
        if master in MACROS:
            width, height = MACROS[master]
            outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            canvas.shapes(layers["macros"]).insert(outline.to_itype(drawing.dbu))
            continue
        if master.startswith("FILLER"):
            continue
        kind = "taps" if master.startswith("TAP") else "cells"
        canvas.shapes(layers[kind]).insert(instance.bbox())

    # Signal pins only: the supply mesh on M8 and M9 would hide the rest
    signal_pins = [f"M{level}.PIN" for level in range(1, 8)]
    pin_layers = [index for index in source.layer_indexes() if source.get_info(index).name in signal_pins]
    for index in pin_layers:
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(400, 400))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(drawing)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.clear_layers()
    for position, (name, (fill, frame, dither)) in enumerate(STYLE.items()):
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layers[name]
        node.source_cellview = index
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = max(1, int(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
