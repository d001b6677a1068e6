=======================================
Top runs C5 to G3: clock tree and route
=======================================

1 Clock tree
============

The top's tree is built by three hook scripts. ``flow/vct/cts.tcl`` moves
the nine transmit registers, their port buffers, the forwarded clock's
inverter and its delay gate to the band's east side in pin order, and takes
the inverter and the four partition clock pins off the clock before the
stock tree is built. ``flow/vct/clock.tcl`` then hangs the inverter on the
leaf that clocks most transmit registers, builds a trunk of buf_16 cells
every 250 um in the south strip with a branch buffer beside each partition
pin, delays the east branches to the west pin's arrival, delays clock gates
whose registers come early, reads the SDC again and repairs at both corners
with a hold margin of 0.1 ns.

The partition's views were written again from its tree database, because
the views of its placement carry no tree (clock pin 0.514 pF, tree path 0 to
2.45 ns) and showed a false hold miss of -1.59 ns across the boundary. The
new slow view gives 1.075 to 1.441 ns, and the top balances its own
registers to 1.258 ns after the partition pin.

The table below gives the tree runs, timed one corner per session with
placement parasitics and propagated clocks.

====  =========  ===========  ==========  =======================
Run   Placement  WNS slow     TNS slow    Hold slow / fast (ns)
====  =========  ===========  ==========  =======================
C3    P6         -0.70        -7.70       +0.15 / -0.05
C5    P6         -0.12        -0.17       +0.16 / -0.00
C8    P8         0.00         0.00        +0.19 / +0.09
====  =========  ===========  ==========  =======================

C3 lost its slack on the moved transmit registers, whose D wires ran 385 um
from their old driver (2.3 ns slew); a buf_8 at the old driver fixed it.
The reset ports took the tree's mean arrival as a reference pin against a
bound that counts from the port, so the functional reset delays now name
their clock alone.

2 Lane skew, an estimate
========================

On C9, with placement parasitics, every receive capture flop is clocked
within 0.016 ns of the rx buffer's write clock at the slow corner and
0.020 ns at the fast one, against 0.25 ns. Every transmit bit lies between
+0.196 and -0.225 ns of the forwarded falling edge at the slow corner and
+0.106 and -0.108 ns at the fast one, against 0.4 ns, with
sg13g2_dlygate4sd2_1 as the matching cell. The estimate of flat insertion
is 3.71 ns and of flat skew 0.42 ns at the slow corner. None of these
figures comes from an extracted layout.

3 Global route does not converge
================================

Global routing overflowed on every placement of the committed floorplan and
of two variants::

    [ERROR GRT-0116] Global routing finished with congestion.

The table below gives the overflow of each attempt.

====  =========================================  ===================  ========
Run   Placement                                  Signal layers        Overflow
====  =========================================  ===================  ========
G1    P6, ring SRAMs centred                     Metal2 to Metal5     12,779
G2    P8, ring SRAMs flush north                 Metal2 to TopMetal1  11,119
G3    P9, write-back pins split                  Metal2 to TopMetal1  13,841
====  =========================================  ===================  ========

The congestion maps put the overflow where the south strip meets the east
region, below u_part3's pin field (x 3600 to 3750 um, y 300 to 450 um), and
in the 95.5 um ring band. The turned 256x32 SRAMs put all their pins along
the band, so both SRAMs' ports, the write-back pins and the east logic need
its vertical tracks, and the strip's east end also carries u_part3's pins.
The cause is the east region's floorplan, not the router's settings.

A trial on copies of the scripts, outside the repository, placed both
256x32 SRAMs flat in the south strip under u_part2 and u_part3 with their
pins facing north and left the east region to logic. Its global route ended
with no overflow (2,288,167 um of wire) and its timing at global route was
-0.005 ns at the slow corner. That floorplan is the next run's candidate; it
departs from the plan's turned pair and is not committed.

4 Not run
=========

Detailed routing, antennas, GDS, extraction, IR drop, TopMetal2 spacing and
the top's whole sign-off were not run. The committed floorplan is that of
P6; the tree scripts were last run on P8 and P9 floorplans, which were
reverted.
