=================================================
Run part-06: Band Readout in RTL and Band Regions
=================================================

1 Cause
=======

In P11, 244 nets had pins both north and south of the middle of the SRAM
stack (y 363.7 um), and 172 of them had pins west of the column on both sides. Their only route is a detour
through the column. The placer works on wirelength and does not see that
SRAM1 and SRAM2 close Metal2 and Metal4, so it put such cells straight below
their partners in band A. A count of the crossing nets shows, for example:

::

    _0827_ : _1370_/A(sg13g2_nand2_1)@98,194 _1368_/Y(sg13g2_nand2_1)@99,520

The crossing nets fall into three groups. The readout AND-OR accounts for
120 nets, because it ORs the terms of bank 0 with those of bank 1 and the
terms of bank 3 with those of band A. Lane 7 and 116 cells of bank 1 sat in band A or in the
column. The controller ``u_ctrl`` was spread along the column beside SRAM1
and SRAM2, with load buffer words from y 160 to 577 um. The scan chain, which
takes the nearest register next, also hopped between the bands at the west
end.

2 Fix
=====

2.1 RTL
-------

``rtl/vct_part.v``, ``rtl/vct_part_bank.v`` and ``rtl/vct_part_ctrl.v`` were
changed with ports and behaviour kept, and the read latency stays at 4
cycles. Each bank ORs its own word into a chain. The readout chain runs from
bank 2 to bank 0 and from bank 3 to bank 1, so each band hands one 64-bit word
to the ``rd_data`` register. The operand chain feeds each lane group from the
banks of its own band. Lanes 0 to 3 and lanes 4 to 7 each get a clock gate,
and ``part_id`` is registered (``own_part``) ahead of the line decode and the
read accept. The first version tied the inputs of the chain heads to zero,
which added 256 tie cells (``sg13g2_tielo`` from 565 to 821). The chain heads
are now parameters of ``vct_part_bank`` (``COMPUTE_HEAD``, ``READOUT_HEAD``),
and the count is back at 565.

P12 ran the new RTL on the P5 scripts. The crossing nets fell from 244 to 175
and the overflow from 1,496 to 646. What remained was ``readout_chain``,
whose final OR2 sat in band B straight below band A.

2.2 Regions
-----------

A plain region in the database had no effect, since global placement
reported only one region:

::

    [INFO GPL-0014] Region name: top-level.

The global placer fences only the regions of voltage domains.
``flow/vct_part/band.tcl`` (``PRE_GLOBAL_PLACE_TCL``) therefore makes the
regions with ``create_voltage_domain`` on the core's own supply, and
``flow/vct_part/repair.tcl`` removes them before legalization. No region check
of the legalizer applies then, and the tree and hold buffers can go anywhere.
P6 and P9 had both failed in the legalizer (part-05).

P13 added the band A region (overflow 816). P14 added a band B region and
hard blockages over the stack and halos, and every region then counted all
blockages as fixed area:

::

    [INFO GPL-0019] Utilization:                   -12.013 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

P15 took band A's region down to SRAM2 and limited band B's to x below
434.9 um. That pushed the controller into the east part of band B, and its
nets to the south pins crossed SRAM3, so the overflow rose to 1,995 with
Metal3 and Metal5 involved. P16a added a readout region in the column, and
the column's 50% density blockage (13,020 um2) alone left that small region
with a negative free area, so global placement diverged again.

P16 is P16a without the density blockage. It keeps two regions:

::

    [INFO FLW-0125] region band_a {4.80 353.70 799.68 721.98} holds 1905 cells
    [INFO FLW-0125] region readout {799.68 132.56 899.52 151.46} holds 64 cells

Band A's region holds banks 0 and 2, lanes 0 to 3 and their clock gate. It
also covers the halos and the gap between SRAM1 and SRAM2, which global
placement counts as free because only their rows are cut. In P13, a
``u_ctrl`` register placed in that gap had been legalized into band A. The
readout region covers five rows of the column and holds the 64 gates that
drive ``rd_data``. ``flow/vct_part/floorplan.tcl`` puts no density blockage
over the column, and band A's traffic in the column is now only its buses.
Scan stitching (``flow/common/scan.tcl``, called from
``flow/vct_part/place.tcl``) takes band A's registers last, so the chain
passes the column twice and is 16,597 um long.

3 Figures
=========

The trial global route of P16 reports the following:

::

    Metal2           48187         18241           37.85%             0 /  0 /  0
    Metal4           48723          5847           12.00%             0 /  0 /  0
    Total           208848         49415           23.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 470440 um

The runs of the series compare with P11 as follows.

=====  ===================================  ==========  ===============  ==========
Run    Change                               Overflow    Wirelength (um)  WNS (ns)
=====  ===================================  ==========  ===============  ==========
P11    none (P5 scripts)                    1,496       523,620          +0.313
P12    band chains in RTL                   646         462,117          \-
P13    P12 and band A region                816         470,052          +0.21 (f)
P14    band B region, blockages             GPL-0305    \-               \-
P15    band B region at x < 434.9 um        1,995       691,560          +0.29 (f)
P16a   readout region, column blockage      GPL-0305    \-               \-
P16    P16a without column blockage         0           470,440          +0.283
P17    P16, row height as a variable        0           470,440          \-
=====  ===================================  ==========  ===============  ==========

Figures marked (f) are the flow's own report after setup repair. The other
placement figures compare as follows.

==========================  ===============  ===============
Item                        P11              P16
==========================  ===============  ===============
crossing nets               244              173
of them west on both sides  172              45
hold (ns)                   -0.478           -0.479
cells (no SRAM)             5,578            5,709
area (um2)                  100,295          102,916
utilization                 46.2%            47.4%
==========================  ===============  ===============

The worst setup path of P16 runs from ``scan_en`` into the scan enables of
the ``rd_data`` registers. P17 reran P16 after an edit of
``flow/vct_part/band.tcl`` that only named the row height. Its regions and
trial route match P16, so the figures of P16 stand for the scripts of
17dc7a6.

4 Checks and what was not checked
=================================

``scripts/check_floorplan.tcl`` passed every item on P16, with 47.4% of
217,221 um2 and 981 of 981 registers on the chain. The unit testbench passed
(BENCH PASS) with ``LANES`` = 8 and ``LANES`` = 4 and checked the read
latency of 4, and lint was clean for both lane counts. A copy of the RTL with
band B dropped from ``rd_data`` failed the testbench (BENCH FAIL
errors=3072).

The timing of P12 and P17 and the hold of P13 and P15 were not read. The
overflow comes from a trial global route only. Because the regions are
removed before legalization, nothing holds a buffer added later to its band.
