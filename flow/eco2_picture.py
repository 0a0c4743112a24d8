import pya

# The ECO 2 tile drawn from its GDS, with the wires that differ from the
# spare tile's on M2 to M6 in blue and a box over every used spare in red.
view = pya.LayoutView(True)
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

start = pya.Layout()
start.read(start_gds)
start_top = start.top_cell()

changed = layout.layer(1001, 0)
count = 0
for number in (20, 30, 40, 50, 60):
    final = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    before = pya.Region(start_top.begin_shapes_rec(start.layer(number, 0)))
    difference = final ^ before
    count += difference.count()
    top.shapes(changed).insert(difference.sized(40))

marks = layout.layer(1000, 0)
size = 1.2
spares = 0
with open(used) as stream:
    for line in stream:
        name, master, x, y = line.split()
        top.shapes(marks).insert(pya.DBox(float(x) - size / 2, float(y) - size / 2, float(x) + size / 2, float(y) + size / 2))
        spares += 1

view.add_missing_layers()
view.max_hier()
view.set_config("text-visible", "false")
for node in view.each_layer():
    if node.source_layer == 1000:
        node.fill_color = 0xff2020
        node.frame_color = 0xff2020
        node.dither_pattern = 0
    elif node.source_layer == 1001:
        node.fill_color = 0x2040ff
        node.frame_color = 0x2040ff
        node.dither_pattern = 0
    elif node.source_layer in (20, 30) and node.source_datatype == 0:
        node.fill_color = 0xd8d8d8
        node.frame_color = node.fill_color
        node.dither_pattern = 1
    else:
        node.visible = False
view.zoom_fit()
box = top.dbbox()
view.save_image(picture, int(width), int(int(width) * box.height() / box.width()))
if spares == 0 or count == 0:
    raise RuntimeError(f"eco2_picture: {spares} spares and {count} changed shapes")
print(f"eco2_picture: {spares} used spares and {count} changed wire shapes marked in {picture}")
