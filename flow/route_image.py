"""Render the routed GDS into a small PNG for the README."""

import os
import sys

import klayout.lay as lay

LAYER_PROPERTIES = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
# M3 to M7 in solid colours: the M2 rails and the M8 and M9 mesh would cover the whole block.
SHOWN = {"30/0": 0x40a060, "40/0": 0xc09030, "50/0": 0xc04040, "60/0": 0x8050b0, "70/0": 0x30a0a0}


def main(gds_file, png_file):
    view = lay.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(LAYER_PROPERTIES)
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        source = properties.source.split("@")[0]
        properties.visible = source in SHOWN
        if source in SHOWN:
            properties.fill_color = SHOWN[source]
            properties.frame_color = SHOWN[source]
            properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 900, 600)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
