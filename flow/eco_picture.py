import pya

view = pya.LayoutView(True)
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# ADDED CELLS
# A box over every added cell, on a layer of its own, so that the few new
# cells show among the routed wires.
marks = layout.layer(1000, 0)
size = 1.2
count = 0
with open(added) as stream:
    for line in stream:
        name, master, x, y = line.split()
        top.shapes(marks).insert(pya.DBox(float(x) - size / 2, float(y) - size / 2, float(x) + size / 2, float(y) + size / 2))
        count += 1
view.add_missing_layers()
view.max_hier()
view.set_config("text-visible", "false")

# Only the lower routing layers are drawn, in grey, under the marks, and the
# macros show as the gaps between them.
for node in view.each_layer():
    if node.source_layer == 1000:
        node.fill_color = 0xff2020
        node.frame_color = 0xff2020
        node.dither_pattern = 0
    elif node.source_layer in (20, 30) and node.source_datatype == 0:
        node.fill_color = 0xc0c0c0 if node.source_layer == 20 else 0x9090a0
        node.frame_color = node.fill_color
        node.dither_pattern = 1
    else:
        node.visible = False
view.zoom_fit()
box = top.dbbox()
view.save_image(picture, int(width), int(int(width) * box.height() / box.width()))
print(f"eco_picture: {count} added cells marked in {picture}")
