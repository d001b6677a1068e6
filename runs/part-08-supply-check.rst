======================================
Run part-08: Supply Pins of the Repair
======================================

1 Runs
======

``scripts/check_floorplan.tcl`` gained three items: a legal placement by
``check_placement``, every SRAM inside the die, and no open supply pin on any
instance. P18 ran the extended check on the partition's placed database, and
only the new supply item failed:

::

    PASS  legal placement        check_placement clean
    PASS  macros inside die      0 outside
    FAIL  supply pins connected  1314 open {lanes\[4\].u_lane/fanout1221/VDD} {lanes\[4\].u_lane/fanout1221/VSS} {lanes\[4\].u_lane/fanout1220/VDD} {lanes\[4\].u_lane/fanout1220/VSS} u_ctrl/fanout1219/VDD
    check_floorplan: 1 failed on build/flow/vct_part/results/ihp-sg13g2/vct_part/base/3_place.odb

2 Cause and fix
===============

The stock flow connects supplies only at the floorplan, in its power grid
step. The 1,314 open pins belong to the buffers that ``repair_design`` and the
setup repair add during placement. ``flow/vct_part/repair.tcl`` now ends with
``global_connect``, as the top's repair step already did (top-04). P19 placed
the partition again with that fix, and every item passed:

::

    PASS  supply pins connected  0 open
    check_floorplan: all passed on build/flow/gc-test/results/ihp-sg13g2/vct_part/base/3_place.odb

3 Figures
=========

The two runs compare as follows.

==========================  ===============  ===============
Item                        P18              P19
==========================  ===============  ===============
open supply pins            1,314            0
legal placement             clean            clean
cells (no SRAM)             5,709            5,709
area (um2)                  102,916          102,916
utilization                 47.4%            47.4%
check result                1 failed         all passed
==========================  ===============  ===============

4 Not checked
=============

The fault was found on a real database, so the new item was seen to fail
before it passed. The timing of P18 and P19 was not read in a separate
session, and the flow's own report of P19 after setup repair gives +0.16 ns.
The earlier partition runs from P1 to P17 had the same open pins. Their
figures stand, since ``global_connect`` adds no cell.
