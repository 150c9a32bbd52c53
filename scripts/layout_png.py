"""Draws cell density, macros, the upper supply straps and pins of a DEF into a small PNG for the README."""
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
    "density 1": (0xdbe7f3, 0xdbe7f3, 0),
    "density 2": (0xa9c6e3, 0xa9c6e3, 0),
    "density 3": (0x6f9fcf, 0x6f9fcf, 0),
    "density 4": (0x2f5f9f, 0x2f5f9f, 0),
    "macros": (0xd0803a, 0x804010, 0),
    "straps": (0x2e7d32, 0x2e7d32, 0),
    "pins": (0xc02020, 0xc02020, 0),
}


def cell_sizes():
    sizes = {}
    for name in ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a"):
        master = None
        with open(f"{PLATFORM}/lef/{name}.lef") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit("no cell sizes read from the LEFs")
    return sizes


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
    # Cell density in bins of 2.16 um, shaded in four steps up to full
    bin_size = 2.16
    sizes = cell_sizes()
    area = {}
    for instance in top.each_inst():
        master = instance.cell.name
        if master in MACROS:
            width, height = MACROS[master]
            outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            canvas.shapes(layers["macros"]).insert(outline.to_itype(drawing.dbu))
            continue
        if master.startswith("FILLER") or master.startswith("TAP") or master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        key = (int(box.center().x / bin_size), int(box.center().y / bin_size))
        area[key] = area.get(key, 0.0) + box.area()
    for (column, row), used in area.items():
        level = min(4, 1 + int(4 * used / (bin_size * bin_size)))
        cell = db.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
        canvas.shapes(layers[f"density {level}"]).insert(cell.to_itype(drawing.dbu))

    # Supply straps on M7 to M9 as thin lines; M5 and M6 would hide the rest
    strap_width = int(0.1 / source.dbu)
    for index in source.layer_indexes():
        if source.get_info(index).name not in ("M7", "M8", "M9"):
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) < strap_width:
                continue
            if box.width() > box.height():
                centre = box.center().y
                line = db.Box(box.left, centre - 60, box.right, centre + 60)
            else:
                centre = box.center().x
                line = db.Box(centre - 60, box.bottom, centre + 60, box.top)
            canvas.shapes(layers["straps"]).insert(line)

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
