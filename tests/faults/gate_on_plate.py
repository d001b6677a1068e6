# ============================================================================
# gate_on_plate.py  Deliberate test bug drawing a gate on a Metal1 plate
# ============================================================================

# A deliberate test bug for the fault entries of the sign-off configurations.
# Run from the project root with the Python that has the klayout module:
#   $PYTHON_EXE tests/faults/gate_on_plate.py
# Draws an NMOS gate of 0.30 x 0.13 um (0.039 um2) whose poly pad is
# contacted to a lone Metal1 plate of 8 x 8 um and to nothing else, so no
# diode protects it and its Metal1 ratio is 1,641 against the limit of 200.
# It stands in the channel between the two western partitions of the top's
# GDS, where no shape of the device layers, Metal1, Via1 or Metal2 lies
# within 1 um.

import klayout.db as db

from gds_shape import GDS, TopLayer

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
PSD = (14, 0)
VIA1 = (19, 0)
NWELL = (31, 0)
DIODE_MARK = (99, 31)
CLEAR = [ACTIV, GATPOLY, CONT, METAL1, METAL2, PSD, VIA1, NWELL, DIODE_MARK]
CLEARANCE_UM = 1.0
START_UM = 20.0
STEP_UM = 10.0

# Device and plate, from the lower left corner of the active area
SHAPES = {
    ACTIV:   [(0.0, 0.0, 0.72, 0.30)],
    GATPOLY: [(0.295, -0.18, 0.425, 0.55), (0.21, 0.48, 0.51, 0.78)],
    CONT:    [(0.28, 0.55, 0.44, 0.71)],
    METAL1:  [(0.20, 0.50, 8.20, 8.50)],
}

gds = TopLayer("GATE ON PLATE", METAL1, "Metal1")
indexes = {}
for layer in SHAPES.keys() | set(CLEAR):
    indexes[layer] = gds.layout.find_layer(*layer)
    if indexes[layer] is None and layer in SHAPES:
        gds.fail(f"no layer {layer[0]}/{layer[1]} in {GDS}")

boxes = [instance.dbbox() for instance in gds.top.each_inst() if instance.cell.name == "vct_part"]
if len(boxes) < 2:
    gds.fail(f"fewer than two vct_part in {GDS}")
west, second = sorted(boxes, key=lambda box: box.left)[:2]

extent = db.DBox()
for box in (box for shapes in SHAPES.values() for box in shapes):
    extent += db.DBox(*box)
if second.left - west.right < extent.width() + 2 * CLEARANCE_UM:
    gds.fail(f"channel of {second.left - west.right:.2f} um too narrow")

# First place up the channel with those layers clear around it
x = (west.right + second.left - extent.width()) / 2.0 - extent.left
y = max(west.bottom, second.bottom) + START_UM
while y + extent.top < min(west.top, second.top):
    search = extent.moved(x, y).enlarged(CLEARANCE_UM, CLEARANCE_UM).to_itype(gds.layout.dbu)
    if all(gds.top.begin_shapes_rec_touching(index, search).at_end()
           for index in indexes.values() if index is not None):
        break
    y += STEP_UM
else:
    gds.fail(f"no free place between the partitions at {west} and {second}")

for layer, shapes in SHAPES.items():
    region = db.Region()
    for box in shapes:
        region.insert(db.DBox(*box).moved(x, y).to_itype(gds.layout.dbu))
    gds.top.shapes(indexes[layer]).insert(region.merged())
gds.layout.write(GDS)
print(f"gate on an 8 x 8 um Metal1 plate drawn at {x:.3f} {y:.3f} between the partitions "
      f"at {west} and {second} in {GDS}")
