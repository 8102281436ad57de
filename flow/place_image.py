import re

import pya

colors = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
          "#e377c2", "#bcbd22", "#17becf", "#393b79", "#637939", "#ad494a"]
glue_color = "#b0b0b0"

# the unit is the first instance on the path, a generate block going with
# its instance (g_lane[0].u_lane), and cells outside any module are glue
def unit(name):
    path = name.replace("\\", "")
    if descend and path.startswith(descend + "/"):
        path = path[len(descend) + 1:]
    if "/" not in path:
        return "glue logic"
    return re.match(r"(?:g_\w+\[\d+\]\.)*[^./]+", path).group(0)

units = {}
blocks = []
with open(cells) as lines:
    _, units_per_micron, *die = lines.readline().split()
    for line in lines:
        name, kind, *box = line.split()
        box = pya.Box(*map(int, box))
        if kind == "BLOCK":
            blocks.append((name.replace("\\", ""), box))
        elif kind.startswith("CORE") and kind != "CORE_WELLTAP":
            units.setdefault(unit(name), []).append(box)

layout = pya.Layout()
layout.dbu = 1 / float(units_per_micron)
top = layout.create_cell("place")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)

def layer(color, fill=True, width=1):
    index = layout.layer()
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)
    return top.shapes(index)

die = pya.Box(*map(int, die))
layer("#000000", fill=False).insert(die)

# legend right of the die, one row a unit
row = die.height() // 24
labels = layer("#000000")
x = die.right + row
y = die.top - row
names = sorted(units, key=lambda name: (name == "glue logic", name))
legend = {name: f"{name} ({len(units[name])})" for name in names}
for number, name in enumerate(names):
    color = glue_color if name == "glue logic" else colors[number % len(colors)]
    shapes = layer(color)
    for box in units[name]:
        shapes.insert(box)
    shapes.insert(pya.Box(x, y - row * 6 // 10, x + row * 6 // 10, y))
    labels.insert(pya.Text(legend[name], x + row, y - row * 6 // 10))
    y -= row

# partitions are named, memories (inside a unit) only outlined
outlines = layer("#000000", fill=False, width=2)
for name, box in blocks:
    outlines.insert(box)
    if "/" not in name:
        labels.insert(pya.Text(name, box.left + row // 2, box.top - row))

# texts are drawn about 8 pixels a character whatever the zoom, and have no
# extent, so the picture leaves room beside the die for the longest label
width = 8 * max(map(len, legend.values())) + 60
margin = row // 2
picture = pya.Box(die.left - margin, die.bottom - margin, die.right + die.width() * width // (800 - width), die.top + margin)
view.max_hier()
view.zoom_box(pya.DBox(picture.to_dtype(layout.dbu)))
view.save_image(image, 800, round(800 * picture.height() / picture.width()))
