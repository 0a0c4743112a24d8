import pya

# The router names the vias it generates by their shape alone, so the tile
# and the engine both define a VIA45_1_2_58_58 of different widths. Merged
# into the engine, the tile's definition replaced the engine's own and
# shorted its supplies in a channel. Each generated via cell of a level's
# GDS therefore takes the level's name in front.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell().name
renamed = 0
for cell in layout.each_cell():
    if cell.name.lower().startswith("via") and not cell.name.startswith(top):
        cell.name = f"{top}_{cell.name}"
        renamed += 1
layout.write(gds)
print(f"unique_vias: {renamed} via cells of {top} renamed")
