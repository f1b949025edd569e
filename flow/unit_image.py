# ==============================================================================
# unit_image.py : picture of the placed design coloured by unit
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

COLOURS = {
    "req": 0x4e79a7,
    "order": 0xf28e2b,
    "rsp": 0xe15759,
    "retry": 0x76b7b2,
    "rdec": 0x59a14f,
    "repq": 0xedc948,
    "patrol": 0xb07aa1,
    "steer": 0xff9da7,
    "other": 0x808080,
}
MACRO_COLOUR = 0x303030
PIN_COLOUR = 0xffffff
PIN_DEPTH = 2.0


def main(map_file, image_file, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mfs")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}
    macro_layer = layout.layer(100, 0, "macro")
    pin_layer = layout.layer(101, 0, "pin")
    text_layer = layout.layer(102, 0, "name")
    outline_layer = layout.layer(103, 0, "die")

    def box(values):
        x0, y0, x1, y1 = (float(value) for value in values)
        return db.DBox(x0, y0, x1, y1)

    die = None
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "die":
                die = box(fields[1:5])
                top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                                           db.DPoint(die.right, die.bottom), die.p1], 0.4))
            elif kind == "cell":
                top.shapes(layers[fields[1]]).insert(box(fields[2:6]))
            elif kind == "macro":
                shape = box(fields[2:6])
                top.shapes(macro_layer).insert(shape)
                name = fields[1].split(".")[1]
                text = db.DText(name, db.DTrans(db.DTrans.R90, shape.center()))
                text.size = 3.0
                text.halign = db.HAlign.HAlignCenter
                top.shapes(text_layer).insert(text)
            elif kind == "pin":
                shape = box(fields[2:6])
                # Pins are drawn a little into the die so that each edge's pin
                # band shows at this scale.
                if shape.left <= die.left + 0.01:
                    shape = db.DBox(shape.left, shape.bottom, shape.left + PIN_DEPTH, shape.top)
                elif shape.right >= die.right - 0.01:
                    shape = db.DBox(shape.right - PIN_DEPTH, shape.bottom, shape.right, shape.top)
                elif shape.bottom <= die.bottom + 0.01:
                    shape = db.DBox(shape.left, shape.bottom, shape.right, shape.bottom + PIN_DEPTH)
                else:
                    shape = db.DBox(shape.left, shape.top - PIN_DEPTH, shape.right, shape.top)
                top.shapes(pin_layer).insert(shape)
            else:
                sys.exit(f"unit_image: cannot read line: {line.strip()}")
    if die is None:
        sys.exit("unit_image: the map has no die line")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.show_layout(layout, False)
    view.max_hier()

    def show(layer_index, colour, dither=0, text=False):
        info = layout.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.width = 1
        if text:
            props.fill_color = 0xffffff
            props.frame_color = 0xffffff
        view.insert_layer(view.end_layers(), props)

    view.clear_layers()
    for name, colour in COLOURS.items():
        show(layers[name], colour)
    show(macro_layer, MACRO_COLOUR)
    show(pin_layer, PIN_COLOUR)
    show(outline_layer, PIN_COLOUR)
    show(text_layer, 0xffffff, text=True)
    view.zoom_box(die.enlarged(4.0, 4.0))
    height = int(width * (die.height() + 8.0) / (die.width() + 8.0))
    view.save_image(image_file, width, height)
    print(f"unit_image: {image_file}, {width} x {height} pixels")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: unit_image.py MAP IMAGE WIDTH")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
