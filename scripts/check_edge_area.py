# ============================================================================
# check_edge_area.py  Metal minimum area along hardened block edges
# ============================================================================

# Run with the Python that has the klayout module:
#   $PYTHON_EXE scripts/check_edge_area.py ?-cell NAME? ?-band UM? GDS
#   $PYTHON_EXE scripts/check_edge_area.py -selftest GDS
# The self-test layout holds one Metal4 piece of 0.1 um2 beside the block,
# which must fail.
# The sign-off command checks the top's layout with each partition cut down
# to a band inside its edge, and the cut drops via cells, so landing pads
# that the cut leaves smaller than the minimum area show as errors there.
# This check measures the same rules on the whole flattened layout, within
# the band around each instance of the block.

import os
import sys

import klayout.db as db

# Minimum areas in um2 (the kit's rules M1.d to M5.d)
MIN_AREA = {"Metal1": 0.09, "Metal2": 0.144, "Metal3": 0.144, "Metal4": 0.144, "Metal5": 0.144}
LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}


def fail(message):
    print(f"EDGE AREA FAIL {message}")
    sys.exit(1)


def selftest(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    block = layout.create_cell("vct_part")
    for layer in LAYERS.values():
        block.shapes(layout.layer(*layer)).insert(db.Box(0, 0, 100000, 100000))
    block.shapes(layout.layer(*LAYERS["Metal4"])).insert(db.Box(200000, 2000, 200200, 2500))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    layout.write(path)


arguments = sys.argv[1:]
cell_name = "vct_part"
band_um = 10.0
path = None
while arguments:
    word = arguments.pop(0)
    if word == "-cell":
        cell_name = arguments.pop(0)
    elif word == "-band":
        band_um = float(arguments.pop(0))
    elif word == "-selftest":
        path = arguments.pop(0)
        selftest(path)
    elif word.startswith("-"):
        fail(f"unknown option {word}")
    else:
        path = word
if path is None or not os.path.isfile(path):
    fail(f"no GDS '{path}'")

layout = db.Layout()
layout.read(path)
top = layout.top_cell()
block = layout.cell(cell_name)
if block is None:
    fail(f"no cell {cell_name} in {path}")

# ----------------------------------------------------------------------------
# Bands around every instance of the block
# ----------------------------------------------------------------------------

band = int(band_um / layout.dbu)
bands = db.Region()
instances = 0
for instance in top.each_inst():
    if instance.cell.name == cell_name:
        box = instance.bbox()
        bands += db.Region(box.enlarged(band, band)) - db.Region(box.enlarged(-band, -band))
        instances += 1
if instances == 0:
    fail(f"no instance of {cell_name} below {top.name}")

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

errors = 0
for name, (layer, datatype) in LAYERS.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"no {name} ({layer}/{datatype}) in {path}")
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    near = shapes.interacting(bands)
    small = [polygon for polygon in near.each() if polygon.area() * layout.dbu ** 2 < MIN_AREA[name] - 1e-9]
    print(f"{name:8s} polygons {near.count():8d}  under {MIN_AREA[name]} um2  {len(small)}")
    for polygon in small[:10]:
        print(f"         {polygon.bbox().to_dtype(layout.dbu)}  {polygon.area() * layout.dbu ** 2:.4f} um2")
    errors += len(small)

print(f"{instances} instances of {cell_name}, band {band_um} um")
if errors:
    print(f"EDGE AREA FAIL {errors} polygons under the minimum area")
    sys.exit(1)
print("EDGE AREA PASS")
