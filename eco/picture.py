# ============================================================================
# picture.py  Picture of the wires that the change added
# ============================================================================

# Run as: klayout -zz -r eco/picture.py -rd start=START.gds -rd final=FINAL.gds
#         -rd image=OUT.png -rd box="x1 y1 x2 y2"
#
# The top cell's own shapes of Metal1 to Metal5 are compared between the two
# files. Within the box (um), the changed layout's wires are drawn faint and
# the shapes that the change added over them, one colour a layer.

import klayout.db as db
import klayout.lay as lay

LAYERS = [(8, 0x6060ff), (10, 0xff3030), (30, 0x10b010), (50, 0xff8c00), (67, 0xb030ff)]

start_layout = db.Layout()
start_layout.read(start)  # noqa: F821
final_layout = db.Layout()
final_layout.read(final)  # noqa: F821
window = db.DBox(*[float(value) for value in box.split()])  # noqa: F821

# Faint wires on datatype 0, added shapes on datatype 1
picture = db.Layout()
picture.dbu = final_layout.dbu
top = picture.create_cell("change")
for number, _ in LAYERS:
    before = db.Region(start_layout.top_cell().shapes(start_layout.layer(number, 0)))
    after = db.Region(final_layout.top_cell().shapes(final_layout.layer(number, 0)))
    top.shapes(picture.layer(number, 0)).insert(after)
    top.shapes(picture.layer(number, 1)).insert(after - before)

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for datatype in (0, 1):
    for number, colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.fill_color = colour if datatype else 0xdcdcdc
        node.frame_color = colour if datatype else 0xdcdcdc
        node.dither_pattern = 0 if datatype else 1
        view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(window)
view.save_image(image, 1600, int(1600 * window.height() / window.width()))  # noqa: F821
print(f"picture of the change written to {image}")  # noqa: F821
