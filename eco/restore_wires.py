# ============================================================================
# restore_wires.py  Release 1.2's wires back on nets of unchanged shape
# ============================================================================

# Run as: openroad -python -exit eco/restore_wires.py START_ODB ECO_ODB
#
# The detailed router writes back every net of the regions that it works
# in. It draws a clock net of a non-default rule with the same shapes but
# marks each segment with the default width, so the net reads as rerouted.
# Each net whose segments, vias and patches equal release 1.2's gets
# release 1.2's wire again, copied entry for entry, and the database is
# written in place. A copy stands only where it decodes to the same shapes
# and every pin that it names is the net's own, which holds because the
# change adds no cell and no via definition ahead of the old ones.

import sys

import odb

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from rerouted import load, net_shapes  # noqa: E402

start_file, eco_file = sys.argv[-2:]
start_block, eco_block = load(start_file), load(eco_file)


def raw(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.count())]


def own_pins(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return True
        if opcode == odb.dbWireDecoder.ITERM and decoder.getITerm().getNet().getName() != net.getName():
            return False
        if opcode == odb.dbWireDecoder.BTERM and decoder.getBTerm().getNet().getName() != net.getName():
            return False


def replace_wire(net, source):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
    odb.dbWire.create(net).append(source)


backup = odb.dbNet.create(eco_block, "eco_restore_backup")
restored = kept = 0
for net in start_block.getNets():
    name = net.getName()
    target = eco_block.findNet(name)
    if net.isSpecial() or net.getWire() is None or target is None or target.getWire() is None:
        continue
    start_shapes = net_shapes(net)
    if start_shapes != net_shapes(target) or raw(net.getWire()) == raw(target.getWire()):
        continue
    replace_wire(backup, target.getWire())
    replace_wire(target, net.getWire())
    if (raw(target.getWire()) == raw(net.getWire()) and net_shapes(target) == start_shapes
            and own_pins(target)):
        restored += 1
    else:
        replace_wire(target, backup.getWire())
        kept += 1
        print(f"kept as routed: {name}")

odb.dbNet.destroy(backup)
odb.write_db(eco_block.getDb(), eco_file)
print(f"WIRES RESTORED {restored}, {kept} left as routed")
