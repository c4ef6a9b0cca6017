# Draws the block's LEF abstract as a small PNG: outline, obstruction, signal pins by layer and supply taps.
# Run as: $PYTHON_EXE scripts/abstract_png.py BLOCK.lef OUT.png [width]
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

lef, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Pins and obstructions of the one macro
size = None
pins = []
obstructions = []
pin = use = layer = None
in_obstruction = False
for line in open(lef):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin, use = words[1], "SIGNAL"
    elif words[0] == "USE" and pin:
        use = words[1]
    elif words[0] == "OBS":
        in_obstruction = True
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        box = tuple(float(value) for value in words[-4:])
        if in_obstruction:
            obstructions.append((layer, box))
        elif pin:
            pins.append((pin, use, layer, box))
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
if size is None or not pins:
    sys.exit(f"abstract_png: {lef} has no SIZE or no pins")

# Pins are a fraction of a micron wide, so each is drawn as a mark of a few pixels
mark = 4 * size[0] / width
colours = {"obstruction": 0xe8e8e8, "Metal3": 0x1f77b4, "Metal4": 0x2ca02c, "POWER": 0xd62728, "GROUND": 0x404040}
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("bcfe")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(["outline"] + list(colours))}
top.shapes(layers["outline"]).insert(kdb.DBox(0, 0, *size))
for _, box in obstructions:
    top.shapes(layers["obstruction"]).insert(kdb.DBox(*box))
for name, use, layer_name, (x0, y0, x1, y1) in pins:
    key = use if use in ("POWER", "GROUND") else layer_name
    if key not in layers:
        sys.exit(f"abstract_png: pin {name} on {layer_name} has no colour")
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    grow = 0 if use in ("POWER", "GROUND") else mark
    top.shapes(layers[key]).insert(kdb.DBox(min(x0, x - grow), min(y0, y - grow), max(x1, x + grow), max(y1, y + grow)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, name in enumerate(["outline"] + list(colours)):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0"
    props.frame_color = 0x000000 if name == "outline" else colours[name]
    props.fill_color = 0xffffff if name == "outline" else colours[name]
    props.dither_pattern = 1 if name == "outline" else 0
    props.width = 2 if name in ("POWER", "GROUND") else 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(kdb.DBox(-3 * mark, -3 * mark, size[0] + 3 * mark, size[1] + 3 * mark))
view.save_image(image, width, int(width * size[1] / size[0]))
print(f"abstract_png: {len(pins)} pin shapes, {len(obstructions)} obstruction shapes, {size[0]} x {size[1]} um")
