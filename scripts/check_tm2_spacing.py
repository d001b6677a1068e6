# ============================================================================
# check_tm2_spacing.py  TopMetal2 spacing beside wide lines
# ============================================================================

# Run with the Python that has the klayout module:
#   $PYTHON_EXE scripts/check_tm2_spacing.py ?-top CELL? ?-require? ?-reach UM? GDS
#   $PYTHON_EXE scripts/check_tm2_spacing.py -selftest GDS
# The kit's deck checks TM2.bR only among its recommended rules, and there
# it flags the self-test's wide line beside a narrow one but not the two
# wide lines. The rule is measured here instead, on the flattened top cell
# with the power straps.

import os
import sys

import klayout.db as db

SPACING_UM = 5.0
WIDE_UM    = 5.0
RUN_UM     = 50.0


def fail(message):
    print(f"TM2 SPACING FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer from the kit's map
# ----------------------------------------------------------------------------

def topmetal2_layer():
    map_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                            "tech", "sg13g2.map")
    if not os.path.isfile(map_file):
        fail(f"layer map {map_file} not found")
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3]), map_file
    fail(f"no drawn TopMetal2 layer in {map_file}")


# ----------------------------------------------------------------------------
# Self-test layout
# ----------------------------------------------------------------------------

# Line pairs side by side, 200 um apart along x, two of which break the rule
SELFTEST_CASES = [
    # width_a, width_b, gap, run, breaks
    (10.0, 10.0, 3.0, 60.0, True),
    (10.0,  2.0, 3.0, 60.0, True),
    (10.0, 10.0, 3.0, 40.0, False),
    ( 4.0,  4.0, 3.0, 60.0, False),
    (10.0, 10.0, 5.0, 60.0, False),
]


def write_selftest(path, layer, datatype):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TM2_SELFTEST")
    index = layout.layer(layer, datatype)
    print("self-test cases:")
    for number, (width_a, width_b, gap, run, breaks) in enumerate(SELFTEST_CASES):
        x = 200.0 * number
        cell.shapes(index).insert(db.DBox(x, 0.0, x + run, width_a))
        cell.shapes(index).insert(db.DBox(x, width_a + gap, x + run, width_a + gap + width_b))
        print(f"  x {x:6.1f}  widths {width_a:4.1f} and {width_b:4.1f} um, gap {gap:3.1f} um, "
              f"run {run:4.1f} um  {'breaks the rule' if breaks else 'keeps the rule'}")
    layout.write(path)
    print(f"self-test layout written to {path}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def owner(polygons, edge):
    box = edge.bbox()
    for number, (polygon, polygon_box) in enumerate(polygons):
        if polygon_box.touches(box) and polygon.touches(edge):
            return number
    return -1


def check(path, top_name, require, reach_um, layer, datatype):
    if not os.path.isfile(path):
        fail(f"layout {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not readable: {error}")
    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    elif len(tops) != 1:
        fail(f"{len(tops)} top cells in {path}, name one with -top: {' '.join(c.name for c in tops)}")
    else:
        top = tops[0]
    dbu = layout.dbu
    print(f"layout      {path}, top cell {top.name}")

    index = layout.find_layer(layer, datatype)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"shapes      none on TopMetal2 ({layer}/{datatype})")
        if require:
            fail("the layout has no TopMetal2")
        print("TM2 SPACING PASS no TopMetal2 in this layout")
        return

    # Lines wider than 5 um survive shrinking by half that width
    half = round(WIDE_UM / 2.0 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    polygons = [(polygon, polygon.bbox()) for polygon in metal.each()]
    wide_count = sum(1 for polygon, _ in polygons if not (db.Region(polygon) & wide).is_empty())
    print(f"shapes      {len(polygons)} TopMetal2 lines ({layer}/{datatype}), {wide_count} wider than {WIDE_UM:g} um")

    # Facing edges of neighbouring lines with more than 50 um of parallel run,
    # out to the reach, with at least one edge on a wide line
    run = round(RUN_UM / dbu) + 1
    pairs = metal.space_check(round(reach_um / dbu), False, db.Metrics.Projection, None, run, None, True)
    spacing = {}
    for pair in pairs.each():
        on_wide = any((db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second))
        if not on_wide:
            continue
        key = tuple(sorted((owner(polygons, pair.first), owner(polygons, pair.second))))
        distance = pair.distance() * dbu
        length = min(pair.first.length(), pair.second.length()) * dbu
        if key not in spacing or distance < spacing[key][0]:
            spacing[key] = (distance, length, pair.bbox().to_dtype(dbu))

    violations = sorted((value for value in spacing.values() if value[0] < SPACING_UM - dbu / 2),
                        key=lambda value: (value[0], value[2].left, value[2].bottom))
    closest = min((value[0] for value in spacing.values()), default=None)
    print(f"pairs       {len(spacing)} line pairs checked (side by side over {RUN_UM:g} um, "
          f"within {reach_um:g} um, one wider than {WIDE_UM:g} um)"
          + ("" if closest is None else f", closest {closest:.3f} um"))
    print(f"violations  {len(violations)} closer than {SPACING_UM:g} um")
    for distance, length, box in violations[:20]:
        print(f"  spacing {distance:7.3f} um over {length:8.3f} um at "
              f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    if violations:
        fail(f"{len(violations)} of {len(spacing)} line pairs closer than {SPACING_UM:g} um")
    print(f"TM2 SPACING PASS {len(spacing)} line pairs checked")


def main(arguments):
    top_name = ""
    require = False
    reach_um = 100.0
    selftest = False
    paths = []
    while arguments:
        word = arguments.pop(0)
        if word == "-top" and arguments:
            top_name = arguments.pop(0)
        elif word == "-reach" and arguments:
            try:
                reach_um = float(arguments.pop(0))
            except ValueError:
                fail("-reach takes a distance in um")
        elif word == "-require":
            require = True
        elif word == "-selftest":
            selftest = True
        elif word.startswith("-"):
            fail(f"unknown option {word}")
        else:
            paths.append(word)
    if len(paths) != 1:
        fail("give one GDS file")
    if reach_um < SPACING_UM:
        fail(f"-reach {reach_um:g} under the {SPACING_UM:g} um spacing")

    layer, datatype, map_file = topmetal2_layer()
    print(f"layer       TopMetal2 {layer}/{datatype} from {map_file}")
    if selftest:
        write_selftest(paths[0], layer, datatype)
    check(paths[0], top_name, require, reach_um, layer, datatype)


if __name__ == "__main__":
    main(sys.argv[1:])
