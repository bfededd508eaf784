"""Draw the placed block from a cell list: die, SRAMs, ports and cells by unit, with a key."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6,
           0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8, 0x800000, 0xaaffc3,
           0x808000, 0xffd8b1, 0x000075, 0xa9a9a9]
FIXED = {"die": 0xffffff, "sram": 0x808080, "port": 0xffffff, "key": 0xffffff}

# KEY, in um
ROW = 8.5
SWATCH = 6.0
TEXT_HEIGHT = 4.8


def main(cell_file, png_file):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pawpaw_cpe")
    layers = {}
    for line in open(cell_file):
        unit, x0, y0, x1, y1 = line.split()
        if unit == "tap":
            continue
        unit = unit.removesuffix("_gate")
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    units = sorted(name for name in layers if name not in FIXED)

    # KEY COLUMN
    # One swatch and label a unit, to the east of the die, top down.
    die = top.dbbox(layers["die"])
    layers["key"] = layout.layer(len(layers) + 1, 0, "key")
    font = db.TextGenerator.default_generator()
    x = die.right + 10.0
    y = die.top
    for name in units + ["sram", "port"]:
        y -= ROW
        top.shapes(layers[name]).insert(db.DBox(x, y, x + SWATCH, y + SWATCH))
        label = font.text(name, layout.dbu, TEXT_HEIGHT / font.dheight())
        label.move(db.Vector(int((x + SWATCH + 3.0) / layout.dbu), int((y + 0.5) / layout.dbu)))
        top.shapes(layers["key"]).insert(label)

    gds_file = png_file.rsplit(".", 1)[0] + ".gds"
    layout.write(gds_file)
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.load_layout(gds_file, True)
    view.add_missing_layers()
    names = {layout.get_info(index).layer: name for name, index in layers.items()}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = names.get(properties.source_layer, "")
        colour = FIXED.get(name) or COLOURS[units.index(name) % len(COLOURS)]
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "die" else 0
        view.set_layer_properties(iterator, properties)
        print(f"{name} #{colour:06x}")
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 2000, 1000)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
