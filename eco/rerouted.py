# ============================================================================
# rerouted.py  Nets whose routing differs between two databases
# ============================================================================

# Run as: openroad -python -exit eco/rerouted.py START_ODB FINAL_ODB
#
# Each net's wire is decoded into its segments and vias in database units,
# with the place and layer of each patch, so a net counts as rerouted only
# where its geometry changed, and not where the encoding alone differs.

import sys

import odb


def net_shapes(net):
    """Segments, vias and patch places of a net's wire."""
    items = set()
    wire = net.getWire()
    if wire is None:
        return frozenset(items)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and previous != point:
                items.add(("segment", layer, min(previous, point), max(previous, point)))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            items.add(("via", via.getName(), previous))
            layer = decoder.getLayer().getName() if decoder.getLayer() else layer
        elif opcode == odb.dbWireDecoder.RECT:
            items.add(("patch", layer, previous))
    return frozenset(items)


def shapes(block):
    return {net.getName(): net_shapes(net) for net in block.getNets() if not net.isSpecial()}


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def length_um(items, units):
    return sum(abs(end[0] - begin[0]) + abs(end[1] - begin[1])
               for kind, _, begin, end in (item for item in items if item[0] == "segment")) / units


def main():
    start_block, final_block = (load(path) for path in sys.argv[-2:])
    units = start_block.getDbUnitsPerMicron()
    start, final = shapes(start_block), shapes(final_block)
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    added = 0.0
    print(f"{'change':9} {'before um':>10} {'after um':>10}  net")
    for name in changed:
        kind = "new" if name not in start else "removed" if name not in final else "rerouted"
        before = length_um(start.get(name, ()), units)
        after = length_um(final.get(name, ()), units)
        added += after - before
        print(f"{kind:9} {before:10.1f} {after:10.1f}  {name}")
    print(f"WIRE ADDED {added:.1f} um")
    print(f"NETS CHANGED {len(changed)}")


if __name__ == "__main__":
    main()
