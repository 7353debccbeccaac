#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py : PNG of a placed layout
# ----------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
# layer: (label, fill colour, frame colour, dither pattern), drawn bottom up
STYLE = {
    1: ("cells", 0x8c8c8c, 0x8c8c8c, 0),
    2: ("match arrays", 0x2f7fd8, 0x2f7fd8, 0),
    3: ("clock tree", 0xe8a317, 0xe8a317, 0),
    4: ("Metal5 straps", 0x3fa34d, 0x3fa34d, 0),
    5: ("TopMetal1 straps", 0xc03a2b, 0xc03a2b, 1),
    6: ("macros", 0x3b3b3b, 0x000000, 0),
    7: ("die", 0xffffff, 0x000000, 1),
}
ARRAY = re.compile(r"^channel\\?\[\d+\\?\]\.unit\.encoder\.(array|pos_encoder|readiness|control)\.")
CLOCK = re.compile(r"^(clkbuf|clkload|clknet|cts)|^sg13g2_slgcp")


def lef_sizes(lef_files):
    """Width and height of every LEF macro, in microns."""
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_layout(def_file, lef_files):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    config.produce_special_routing = True
    config.produce_regular_routing = False
    config.produce_pins = False
    config.produce_obstructions = False
    config.instance_property_name = "name"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Draw macros, cells and the grid of a DEF as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then cell and macro LEFs")
    args = parser.parse_args()

    source = read_layout(args.def_file, args.lefs)
    top = source.top_cell()
    straps = {name: source.find_layer(db.LayerInfo(name)) for name in ("Metal5", "TopMetal1")}

    # ------------------------------------------------------------------------
    # Picture layout, one layer a kind
    # ------------------------------------------------------------------------
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {number: picture.layer(number, 0) for number in STYLE}
    canvas.shapes(layers[7]).insert(top.bbox())

    sizes = lef_sizes(args.lefs)
    counts = {number: 0 for number in STYLE}
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        width, height = sizes[master]
        name = instance.property("name") or ""
        if width * height > 10000.0:
            kind = 6
        elif CLOCK.search(name) or CLOCK.search(master):
            kind = 3
        elif ARRAY.search(name):
            kind = 2
        else:
            kind = 1
        box = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu)).transformed(instance.trans)
        canvas.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    for number, layer_name in ((4, "Metal5"), (5, "TopMetal1")):
        index = straps[layer_name]
        if index is None:
            continue
        for shape in top.begin_shapes_rec(index):
            canvas.shapes(layers[number]).insert(shape.shape().polygon.transformed(shape.trans()))
            counts[number] += 1

    # ------------------------------------------------------------------------
    # Render
    # ------------------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for number, (label, fill, frame, dither) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = label
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)

    summary = ", ".join(f"{counts[number]} {STYLE[number][0]}" for number in (6, 2, 3, 1, 4, 5))
    print(f"picture: {args.out} ({args.width} x {height}) with {summary}")


if __name__ == "__main__":
    main()
