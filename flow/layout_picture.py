import os
import sys

import klayout.db as db
import klayout.lay as lay


def main(gds_file, png_file, width):
    view = lay.LayoutView()
    view.load_layout(gds_file)
    view.load_layer_props(os.environ["KLAYOUT_LAYER_FILE"])

    # Routing layers and cell outlines only: the cells' own layers and the top
    # power straps would cover everything at this scale.
    shown = {(int(layer), 0) for layer in sys.argv[4:]}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        view.set_layer_properties(layers, properties)
        layers.next()
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    height = width // 2
    view.save_image(png_file, width, height)
    print(f"Wrote {png_file}: {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], int(sys.argv[3])))
