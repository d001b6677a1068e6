# ============================================================================
# gds_mask_diff.py  Layers whose shapes differ between two GDS files
# ============================================================================

# Run as: $PYTHON_EXE scripts/gds_mask_diff.py START.gds FINAL.gds
#
# Every cell of either file is compared with its namesake, layer by layer
# on its own shapes, and by the cells it places and where. A layer changed
# where some cell's shapes on it differ. A changed placement changes every
# layer of the placed cell. The check fails when a layer other than the
# metal and via layers changed, or when a cell is missing from either file.

import sys

import klayout.db as db

# Metal1 to TopMetal2 and the vias between them, by GDS layer number
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


def fail(message):
    print(f"MASK DIFF FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


start_file, final_file = sys.argv[-2:]
start, final = read(start_file), read(final_file)

start_cells = {cell.name: cell for cell in start.each_cell()}
final_cells = {cell.name: cell for cell in final.each_cell()}
missing = sorted(set(start_cells) ^ set(final_cells))
if missing:
    fail(f"cells in one file only: {', '.join(missing[:10])}")

# Layers of both files, by layer and datatype
layers = {}
for layout in (start, final):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = None
for key in layers:
    layers[key] = (start.find_layer(*key), final.find_layer(*key))


def region(cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def placements(cell):
    return {(instance.cell.name, str(instance.cplx_trans), instance.size())
            for instance in cell.each_inst()}


def cell_layers(layout, cell):
    """Layers that a cell and everything below it draw on."""
    found = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


# The router's vias are cells of their own, so a changed placement of a
# cell that draws only on metal and via layers counts on those layers
changed = {}
replaced = []
for name in sorted(start_cells):
    start_cell, final_cell = start_cells[name], final_cells[name]
    moved = placements(start_cell) ^ placements(final_cell)
    for placed in sorted({entry[0] for entry in moved}):
        drawn = cell_layers(start, start_cells[placed])
        if any(layer not in METAL_LAYERS for layer, _ in drawn):
            replaced.append(f"{placed} in {name}")
            continue
        for key in drawn:
            entry = changed.setdefault(key, [0, 0.0, []])
            entry[0] += sum(1 for each in moved if each[0] == placed)
            if name not in entry[2]:
                entry[2].append(name)
    for key, (start_index, final_index) in layers.items():
        difference = region(start_cell, start_index) ^ region(final_cell, final_index)
        if not difference.is_empty():
            entry = changed.setdefault(key, [0, 0.0, []])
            entry[0] += difference.count()
            entry[1] += difference.area() * start.dbu * start.dbu
            if name not in entry[2]:
                entry[2].append(name)

print(f"{'layer':>8}  {'name':10} {'changes':>9} {'area um2':>11}  cells")
for key in sorted(changed):
    count, area, cells = changed[key]
    name = METAL_LAYERS.get(key[0], "base")
    print(f"{key[0]:>4}/{key[1]:<3}  {name:10} {count:9d} {area:11.3f}  {', '.join(cells[:4])}")

base = [key for key in changed if key[0] not in METAL_LAYERS]
if replaced:
    fail(f"cells placed differently in {', '.join(replaced[:10])}")
if base:
    fail(f"layers other than metal and via changed: {', '.join(f'{layer}/{datatype}' for layer, datatype in sorted(base))}")
print(f"MASK DIFF PASS {len(changed)} metal and via layers changed, no other layer, "
      f"{len(start_cells)} cells compared")
