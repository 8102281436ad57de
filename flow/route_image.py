import re
import sys

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# a partition streamed as its abstract would show as a blank block
def content(cell, cell_layout):
    shapes = sum(cell.shapes(index).size() for index in cell_layout.layer_indexes())
    return cell.child_instances(), shapes, cell.bbox().to_s()

for path in partitions.split():
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    placed = layout.cell(name)
    if placed is None or placed.cell_index() not in top.called_cells() or content(placed, layout) != content(block.top_cell(), block):
        print(f"image: {name} under {top.name} is not the layout of {path}")
        sys.exit(1)

# the kit has no layout for its memories, so they are drawn as their outline
boundary = layout.layer(100, 0)
for path in lefs.split():
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        cell = layout.cell(name)
        if cell is not None and cell.is_empty():
            cell.shapes(boundary).insert(pya.DBox(0, 0, float(width), float(height)))

# a hidden cell is still drawn as a named frame, so fillers are emptied instead
for cell in layout.each_cell():
    if cell.name.startswith("FILLER"):
        cell.clear_shapes()

# the power grid covers every layer from V7 up
supply_layers = {75, 80, 85, 90, 95}
layers = view.begin_layers()
while not layers.at_end():
    if layers.current().source_layer in supply_layers:
        layers.current().visible = False
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 800, round(800 * top.bbox().height() / top.bbox().width()))
