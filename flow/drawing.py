import os

import klayout.db as db
import klayout.lay as lay


# A drawing in one cell, a layer for each style, rendered to PNG
class Drawing:
    def __init__(self, name, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell(name)
        self.layers = {}
        self.styles = {}
        self.text_generator = db.TextGenerator.default_generator()

    def shapes(self, key, fill=None, frame=None, width=0):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
            self.styles[key] = (fill, fill if frame is None else frame, width)
        return self.top.shapes(self.layers[key])

    def text(self, string, x, y, size, anchor="left", rotate=False):
        dbu = self.layout.dbu
        region = self.text_generator.text(string.upper(), dbu, size)
        box = region.bbox()
        shift_x = {"left": -box.left, "center": -box.center().x, "right": -box.right}[anchor]
        region.move(shift_x, -box.center().y)
        if rotate:
            region.transform(db.Trans.R90)
        region.move(round(x / dbu), round(y / dbu))
        self.shapes("text").insert(region)
        return region.bbox().width() * dbu

    # A style without a fill is drawn as its frame alone. Returns the image's height in pixels.
    def save(self, png_file, width, margin):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for key, (fill, frame, line_width) in self.styles.items():
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(self.layers[key]).layer}/0@1"
            if fill is None:
                properties.dither_pattern = 1
            else:
                properties.fill_color = fill
                properties.dither_pattern = 0
            properties.frame_color = frame
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")

        area = self.top.dbbox().enlarged(margin)
        height = round(width * area.height() / area.width())
        os.makedirs(os.path.dirname(os.path.abspath(png_file)), exist_ok=True)
        view.save_image_with_options(png_file, width, height, 0, 2, 0, area, False)
        return height
