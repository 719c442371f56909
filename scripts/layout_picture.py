# Layout picture drawing
import os

import pya

ORIENTATIONS = {
    "R0": pya.Trans.R0,
    "R90": pya.Trans.R90,
    "R180": pya.Trans.R180,
    "R270": pya.Trans.R270,
    "MY": pya.Trans.M90,
    "MX": pya.Trans.M0,
    "MXR90": pya.Trans.M45,
    "MYR90": pya.Trans.M135,
}

# layer, fill, frame, dither pattern, frame width
STYLES = [
    ("wire", "#dde1e6", "#dde1e6", 0, 1),
    ("cell", "#5f9e6e", "#5f9e6e", 0, 1),
    ("partition", "#e3ecf7", "#27467d", 0, 2),
    ("macro", "#e8953a", "#8a4a0c", 0, 1),
    ("label", "#1b2f55", "#1b2f55", 0, 2),
    ("die", "#000000", "#000000", 1, 1),
]


def box(fields):
    return pya.Box(*[int(value) for value in fields])


# read the shapes
die = None
cells, wires, blocks = [], [], []
partitions = {}
with open(os.environ["LAYOUT_SHAPES"]) as shapes:
    for line in shapes:
        kind, *fields = line.split()
        if kind == "die":
            die = box(fields)
        elif kind == "cell":
            cells.append(box(fields))
        elif kind == "wire":
            wires.append(box(fields))
        elif kind == "block":
            blocks.append((box(fields[:4]), fields[4], fields[5], fields[6]))
        elif kind == "partition":
            partitions[fields[0]] = []
        elif kind == "macro":
            partitions[fields[0]].append(box(fields[1:5]))
        else:
            raise RuntimeError("layout_picture: cannot read " + line.strip())
if die is None:
    raise RuntimeError("layout_picture: no die area in the shapes")
print(f"layout_picture: {len(cells)} cells, {len(wires)} wires, {len(blocks)} blocks")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, (name, *_) in enumerate(STYLES, 1)}

for shape in cells:
    top.shapes(layers["cell"]).insert(shape)
for shape in wires:
    top.shapes(layers["wire"]).insert(shape)
top.shapes(layers["die"]).insert(die)

# place blocks and the macros of opened partitions
labels = []
for placed, master, orientation, name in blocks:
    if master not in partitions:
        top.shapes(layers["macro"]).insert(placed)
        labels.append((master, placed, placed.height() > placed.width()))
        continue
    top.shapes(layers["partition"]).insert(placed)
    turn = ORIENTATIONS[orientation]
    outline = turn * pya.Box(0, 0, placed.width(), placed.height())
    move = pya.Trans(placed.p1 - outline.p1) * turn
    inner = [move * macro for macro in partitions[master]]
    for macro in inner:
        top.shapes(layers["macro"]).insert(macro)

    # label the partition in the taller band clear of its macros
    below = pya.Box(placed.left, placed.bottom, placed.right, min((macro.bottom for macro in inner), default=placed.top))
    above = pya.Box(placed.left, max((macro.top for macro in inner), default=placed.bottom), placed.right, placed.top)
    labels.append((name, max(below, above, key=pya.Box.height), False))

# write labels
# Labels use the stroke font, which scales with the view and has lower case. A character is about 0.9 of
# the text size wide, and every label of a group gets the size of the one that fits worst.
sizes = {}
for text, frame, upright in labels:
    length, across = (frame.height(), frame.width()) if upright else (frame.width(), frame.height())
    size = min(0.8 * length / (0.9 * len(text)), 0.6 * across)
    sizes[upright] = min(size, sizes.get(upright, size))
for text, frame, upright in labels:
    label = pya.Text(text, pya.Trans(pya.Trans.R90 if upright else pya.Trans.R0, frame.center()))
    label.size = round(sizes[upright])
    label.font = 2
    label.halign = pya.Text.HAlignCenter
    label.valign = pya.Text.VAlignCenter
    top.shapes(layers["label"]).insert(label)

# set up the view
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.clear_layers()
for name, fill, frame, pattern, frame_width in STYLES:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# save the picture
margin = max(die.width(), die.height()) // 50
frame = die.enlarged(margin, margin).to_dtype(layout.dbu)
width = int(os.environ["LAYOUT_WIDTH"])
height = round(width * frame.height() / frame.width())
view.save_image_with_options(os.environ["LAYOUT_PNG"], width, height, 0, 2, 0, frame, False)
print(f"layout_picture: wrote {os.environ['LAYOUT_PNG']} ({width} x {height})")
