=================================
Run top-02: Top Floorplan
=================================

1 Sizes
=======

The top was sized again from the first syntheses (top-01, part-01). The
partition enters as its abstract of 904.32 x 725.76 um, so the width of the
strip is set by the row of partitions and the east region. The sum is given
below.

=================================================  ============
Item                                               Width (um)
=================================================  ============
core margin, west                                  4.8
west strip, register port                          43.2
four partitions                                    3,617.28
three gaps between partitions                      60.48
halos between ``u_part3`` and the drop buffer      20.16
two turned 256x32 SRAMs                            273.94
ring band between them                             95.5
halos facing the band                              20
core margin, east                                  4.8
die, on the site grid                              4,140.48
=================================================  ============

At 4:1 the height comes to 1,035 um, which is 274 rows of 3.78 um or
1,035.72 um. The die is 4,140.48 x 1,035.72 um (ratio 3.998) and the core
runs from (4.8, 3.78) to (4135.68, 1031.94).

The top's logic of 305,000 um2 gains 3,662 x 14.5 = 53,100 um2 at the scan
swap, and 18% for the tree and repair gives 422,600 um2. Global placement
later measured 422,633 um2 with its own inflation. The placeable area is the
core (4,247,206 um2) less the partitions with their halos (4 x 924.48 x
735.76 = 2,720,311 um2, the halos covering the 20.16 um gaps) and the SRAMs
with theirs (2 x 156.97 x 722.83 = 226,925 um2), which leaves 1,299,970 um2.
Global placement reported 1,300,257 um2. The top's utilization is 32.5%
against its 50% ceiling. The aspect ratio, not the utilization, sets the
height, so the south strip is about 292 um high instead of the 70 um of the
plan.

2 Runs
======

F1 to F3 failed in the floorplan stage on faults of ``flow/vct/floorplan.tcl``
and of the shared scan script. F1 stopped at the first turned SRAM:

::

    [ERROR MPL-0034] Cannot place u_drop/u_buffer/u_macro at (3745.92, 166.32) (4448.75, 303.29), outside of the core

``place_macro`` checks the core bounds with the unturned width of 702.83 um.
The turned SRAMs are now placed through the database with ``setOrient`` and
``setLocation``, and their boxes came out as planned at 136.97 x 702.83 um.

F2 stopped with FLW-0147 because the ring ports were left unplaced. In a Tcl
list, ``ring_rx_data\[0\]`` loses its backslashes, and ``string match`` then
took ``[0]`` as a character class. The names are now escaped with
``string map``. F3 stopped in the scan stitching:

::

    [ERROR FLW-0112] synchronizer stage u_stage1/chain_part_idle_out$_DFF_PN0_ has no second stage

``flow/common/scan.tcl`` matched ``*stage1*`` against the full name, and the
top's channel stage ``u_stage1`` matched. Synchronizer stages are now found
by the last level of the name alone (``leaf_name``). The partition is not
affected, because its only ``stage1`` registers are those of its reset
synchronizer.

3 Placement
===========

The floorplan that the runs from P1 on use places the blocks as listed
below.

====================  ===========  ===============================  ============
Instance              Orientation  Lower left (um)                  Size (um)
====================  ===========  ===============================  ============
``u_part0``           R0           (48.00, 306.18)                  904.32 x 725.76
``u_part1``           R0           (972.48, 306.18)                 904.32 x 725.76
``u_part2``           R0           (1896.96, 306.18)                904.32 x 725.76
``u_part3``           R0           (2821.44, 306.18)                904.32 x 725.76
drop buffer           R90          (3745.92, 166.32)                136.97 x 702.83
rx buffer             R270         (3998.40, 166.32)                136.97 x 702.83
====================  ===========  ===============================  ============

The ring band between the two SRAMs is 95.51 um wide. The ring pins lie on
Metal5 on the east edge at the rx buffer's mid-height (y 517.7 um) with a
pitch of 2.52 um. ``core_clk``, the resets and the scan ports lie on the east
edge below the SRAMs, the ``err_`` ports on the south edge and the ``wb_``
ports on the north edge over the east region (x 3725.76 to 4135.68 um), and
the ``cfg_`` ports on the west edge.

4 Figures
=========

The plan and the implemented floorplan compare as follows.

==========================  ===================  ===================
Item                        Plan                 Implemented
==========================  ===================  ===================
die (um)                    4140 x 1035          4140.48 x 1035.72
partition (um)              905 x 965            904.32 x 725.76
gaps between partitions     20 um                20.16 um
east region width           420 um               409.92 um
ring band                   106 um               95.51 um
south strip                 70 um                about 292 um
placeable area (um2)        506,775              1,299,970
cell area (um2)             245,440 (estimate)   422,600
utilization                 48.4%                32.5%
==========================  ===================  ===================

5 Not checked
=============

The figures of the implemented floorplan are derived, except for the two
global placement figures quoted above. ``scripts/check_floorplan.tcl``
measures the partition only, so the top's keep-outs, pin sides and macro
orientations were read from the flow's own log lines and not checked by a
script. Pin access at the turned SRAMs waits for the first global and
detailed route of the east region.
