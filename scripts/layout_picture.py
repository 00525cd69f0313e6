import sys

import klayout.db as db
import klayout.lay as lay

# unit colours: SRAMs grey, flood units green, table wrappers brown, engine blue,
# input and front end orange, result and output queue violet, queue and
# configuration magenta
COLOURS = {
    "macro": 0x9A9A9A,
    "flood": 0x2E8B57,
    "table": 0x8B4513,
    "engine": 0x1F5FBF,
    "front": 0xD2691E,
    "back": 0x8A2BE2,
    "middle": 0xC71585,
    "other": 0x404040,
    "strap": 0xE0B000,
    "pin": 0xFF0000,
    "die": 0x000000,
}


def main(boxes, picture):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(COLOURS)}

    with open(boxes) as source:
        for line in source:
            kind, *values = line.split()
            x0, y0, x1, y1 = map(int, values)
            if kind == "die":
                outline = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
                top.shapes(layers[kind]).insert(db.Path(outline, 2000))
            else:
                top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "TOP"
    view.max_hier()
    for index, (name, colour) in enumerate(COLOURS.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "strap" else 0
        properties.transparent = name == "strap"
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(picture, 900, 760)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
