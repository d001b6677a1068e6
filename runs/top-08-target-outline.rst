=====================================================
Top runs P13 to SO6: the 50% outline
=====================================================

1 Outline
=========

The lock bounds the top's die at 3,750,000 um2 at 4:1, the outline that
places the top at 50% before the tree with the partitions at their 53%
outline (Picotee-VCT Specification, section 6.2). The partitions now start at
the west core edge, so the east region is 184.32 um wide, and the south strip
is about 240 um high below the partitions' halos. Every run used eight
threads on cores 4 to 11 unless marked (4) or (3), and the partition's views
of run SO9 of the partition (record part-12). Placement figures come from
``make top-floorplan-check`` on ``3_place.odb``: utilization before the
tree and the largest square of free rows that holds no cell.

2 Placement trials
==================

The trials below decided the outline, the SRAM positions and the placer's
settings.

=====  =============================================  ================================================
Run    Change                                         Result
=====  =============================================  ================================================
P13    3,871.68 x 967.68 um, density 0.55             detailed placement stopped, a repair buffer
                                                      on the ``wb_addr[3]`` wire lay over ``u_part3``
P14    cells on a macro or its halo moved to its      47.2%, west 800 um of the strip's top row
       nearest free side before legalization          empty
P15    3,825.12 x 956.34 um, density 0.50             54.4%, over the target
P16    3,871.68 x 967.68 um, density 0.50             48.0%, empty square 64.3 um
P17    two rows lower (960.12 um), macro halos        49.8%, empty square 102.1 um at the west end
       blocked for global placement, density 0.52
P18    density 0.51 and 0.50                          75.6 um and 60.5 um
P19    density 0.51 with -overflow 0.03, 0.50 with    GPL-0305 (diverged); 56.7 um
       -overflow 0.05
P20    ``vct_regs`` fenced to the strip's west end    GPL-0305 and GPL-0307 (diverged) in all four
       (700 and 900 um, density 0.52 and 0.55)        tries
P21    one site of padding, density 0.60 and 0.62     50.2%, 56.7 um; 49.7%, 71.8 um
P23    two sites of padding, density 0.72 (4)         49.0%, 121.0 um
=====  =============================================  ================================================

P13 stopped in legalization::

    [INFO DPL-0035]  wire4629
    [ERROR DPL-0036] Detailed placement failed.

Repair had put the buffer on the straight line from the strip to the
``wb_`` pins, 338 um from the nearest free row, beyond the legalizer's reach
of 240 um. The placement step now moves every cell on a macro or its halo
to the nearest free side first (1,000 to 1,600 cells a run).

The global placer spread cells over the cut rows of the halos and, at a
density just over the utilization, still left the west end of the strip
empty, where only the register port's pins pull. A fence for ``vct_regs``
made the placer diverge, since the region came out with no free area::

    [WARNING GPL-0302] Target density 0.5200 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

One site of padding at a density of 0.60 spread the logic best and is kept.
The largest empty square stays at 56.7 to 79.4 um, against 40 um, and is
listed as open.

3 SRAM positions
================

The runs below moved the two 256x32 SRAMs and were judged at the tree and at
global route.

=====  =============================================  ================================================
Run    SRAMs                                          Result
=====  =============================================  ================================================
C10    pair in the strip's middle, rx buffer 500 um   ``ring_rx_clk`` at the capture column 1.97 ns,
       west of the partitions' east end               lanes delayed 1.3 to 1.5 ns, setup -0.27 ns
                                                      after the tree
C11    rx buffer under the partitions' east end,      capture clock 0.71 ns, lanes delayed 0.6 ns,
       drop buffer 500 um west of it                  setup +0.30 ns; global route overflowed
R3     C11 with Metal2 at 0.55 and Metal3 at 0.35     global route overflowed again (4)
C12    drop buffer at the strip's west end (3)        global route near convergence, top registers
                                                      spread 1.18 ns
C13    C12 with a branch of its own for the east      global route without overflow
       region's core_clk sinks
=====  =============================================  ================================================

With the pair in the middle, the rx buffer's write clock 1.3 mm from the
capture column made ``ring_rx_clk``'s tree 1.97 ns deep, and every lane
needed 1.3 to 1.5 ns of delay cells, which spread differently at the two
corners. With the drop buffer beside the rx buffer, global routing
overflowed over the 92 um of rows left above it, where every bus between
the error intake and the three west partitions passes. The congestion
report of R3 at its 15th iteration summed overflow by position:

=================  ==========
x (um)             Overflow
=================  ==========
1,750 to 2,000     1,467
2,000 to 2,250     3,651
2,250 to 2,500     3,685
2,500 to 2,750     1,461
elsewhere          18
=================  ==========

At the strip's west end only the register port and stage 0 need the rows
above the drop buffer, and the drop buffer's ports run at 10 ns (write) and
7.08 ns (read), so its 3 mm from the ring logic and the merge unit costs
only registered wires.

4 Tree
======

In C12 the top's registers spread from 3.05 to 4.23 ns on placement
parasitics. The latest were in the east region, fed from the H-tree's middle
at x 2,100 um::

    wire5635/A                sg13g2_buf_16  (2879,  238) 3.203
    clkbuf_leaf_50_.../A      sg13g2_buf_16  (3805,  639) 3.885
    u_merge/multiply[1].partial_high[8]/CLK  (3762,  635) 4.228

Before the tree the east region's 382 sinks now move to a branch buffer at
their centre, built in the database, since the tree builder skips a net
whose buffer the resizer made (CTS-0105). C13 then read 3.32 to 3.86 ns for
the top's registers against the partitions' span of 3.27 to 3.94 ns, and
the tree step centres the top in that span from the partition's view.

5 Route and ECO
===============

R4 routed C13 without overflow, and the detailed router ended with 0
violations. The ECO session E5 read, on the extracted parasitics:

::

    eco before
    worst slack max -0.005
    worst slack min 0.036
    [INFO FLW-0184] top registers 0.655 ns early, delayed 0.618 ns, now 3.339 to 4.099 ns in 3.410 to 4.034 ns

The routed top was still 0.655 ns early against the partitions, as the
placement estimate of the long trunk misses the routed one, and the east
region's branch came 0.40 ns before the strip. The top's registers then
spread over 0.76 ns, more than the 0.7 ns skew limit. E6 delays the east
branch to the strip's mean arrival first::

    [INFO FLW-0188] east region 382 registers 0.397 ns early, delayed 0.354 ns
    [INFO FLW-0184] top registers 0.522 ns early, delayed 0.478 ns, now 3.431 to 3.923 ns in 3.410 to 4.034 ns

The receive lanes came 0.10 to 0.15 ns late against their clocks and were
left, since each faster delay cell overshoots by more than 0.08 ns. The ECO
rerouted 451 nets, and the detailed router ended with 0 violations.

The whole sign-off SO5 of E6 passed every check it reached but one before
it was stopped, with the DRC still running::

    FAIL  slack        40 of 42 items passed, 75 s
        fail removal/shift/fast_1p32V_m40C: -0.089072 ns (at least 0), core_rst_n to u_merge/u_reset_sync/stage2$_DFF_PN0_/RESET_B; 2 of 3664 endpoints miss

In shift, ``core_rst_n`` reaches the east branch's reset synchronizer
directly, and the port's budget counts from the mean clock arrival, which
the east branch now follows. E7 repeats the ECO with one
``sg13g2_dlygate4sd3_1`` ahead of the reset pins under the east branch that
the port drives through buffers alone::

    [INFO FLW-0189] 2 reset pins under the east branch behind a delay cell

6 Result
========

Flat timing of E7 (``make flat-timing`` on both levels' netlists and SPEF),
whose figures equal those of E6:

=====================  ==================  ==================
Figure                 slow, func          fast, func
=====================  ==================  ==================
setup                  +0.048 ns           +0.075 ns
hold                   +0.135 ns           +0.061 ns
core_clk skew          0.628 ns            0.507 ns
core_clk insertion     3.411 to 4.039 ns   1.484 to 1.991 ns
rx write clock apart   0.040 ns            0.020 ns
=====================  ==================  ==================

The top floorplan check of E7 read 48.4% before the tree and 56.9% with the
tree, repair and ECO cells (477,247 um2), 4.03:1, channels of 20.16 um, and
a largest empty square of 79.38 um at the strip's west end, which fails
the 40 um target. Before and after the tree step and the ECO, at the slow
corner:

=========================  ===================  ===================
Figure                     tree step (C13)      after ECO (E7)
=========================  ===================  ===================
top registers              3.320 to 3.860 ns    3.431 to 3.923 ns
partitions' span           3.273 to 3.942 ns    3.410 to 4.034 ns
routed offset before ECO   \-                   top 0.655 ns early
receive lanes              matched (estimate)   0.10 to 0.15 ns late
=========================  ===================  ===================

The tree tool takes the partition's clock tree path from its Liberty view
only as a macro sink's insertion delay, while the partitions are fed by the
trunk that ``clock.tcl`` builds. The tree step aims at the same span as the
ECO, and the ECO stays the scripted fix for what the placement estimates
miss, up to 0.66 ns on this layout. The ECO works at the slow corner alone,
so the fast corner was read only after it, by flat timing.

7 Stricter antenna deck
=======================

The kit's antenna deck, with the change that counts a diode only where the
gate's own lower metal joins it (as ``signoff help closing`` gives it), was
run on the top's GDS of E7 with KLayout, outside the sign-off command. It
took 9 minutes and found four gates over the ratio of 200, each reported on
Metal4 to TopMetal2 (34 markers):

==========================  ==================  ==========
Gate (um)                   Inside              Ratio
==========================  ==================  ==========
(3,633.3, 257.6 to 260.0)   ``u_part3``         265.6
(3,332.2, 90.9 to 93.5)     rx buffer           246.6
(3,631.3, 261.6 to 264.0)   ``u_part3``         231.5
(3,622.7, 261.6 to 264.0)   ``u_part3``         220.3
==========================  ==================  ==========

All four are inputs of a hardened block whose abstract carries no antenna
figures, where the diode that the flow puts beside the pin is joined on a
higher metal only. They are left open: the sign-off's antenna check passes,
and a fix needs a diode on the partition's or the SRAM's side of the pin.

8 Sign-off
==========

SO6 ran the whole sign-off on E7 with the hand-off views committed and
recorded its figures (``signoff run signoff/vct.toml -j 8 --record``). It
took an hour, 40 minutes of it in DRC::

    PASS  slack        42 of 42 items passed, 101 s
    PASS  drc          3 of 3 items passed, 2423 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vct: 31 passed; not applicable: frozen, faults, record

=====================================  =============  =============
Figure                                 SO4 (E4)       SO6 (E7)
=====================================  =============  =============
die area                               4,288,380 um2  3,717,277 um2
standard-cell area                     471,214 um2    477,247 um2
setup slack, slow corner               +0.023 ns      +0.046 ns
hold slack, fast corner                +0.036 ns      +0.081 ns
power, workload, typical corner        68.9 mW        69.8 mW
IR drop, worst rail                    0.12%          0.17% (VSS)
wire length                            1.86 m         2.03 m
=====================================  =============  =============

The own checks that read SO6's output pass: ``make em-top`` (worst ratio
0.884, VSS Metal1) and ``make ir-sum`` (0.342% on VSS over both levels,
against 3%).

9 Clean clone
=============

After SO10 (record part-12), ``make top-flow`` ran in the same fresh clone
of commit 5b21ef8, with its empty build folder: the partition's views,
the top from synthesis to GDS and the hand-off. Its final netlist and DEF
are byte for byte those of E7, and its SPEF differs only in the date line.
``make signoff-top`` there then failed one check::

    FAIL  rebuilt      6 of 8 items passed, 1 s
        fail handoff/vct/vct_slow.lib: 42 entries differ from build/handoff/vct/vct_slow.lib: vct/core_rst_n/timing/related_pin (ring_tx_clk against cfg_clk), ...

The two Liberty views held the same lines in another order:
``write_timing_model`` lists a pin's timing groups in the order of its
clock table, which differs between sessions. The hand-off now sorts each
run of timing groups (commit 761b76c), the views were written again and
committed, and ``signoff run --only rebuilt`` passes on both builds, the
clone's included (8 of 8). The rest of that run, SO7, passed with its
record check against SO6's figures::

    PASS  drc          3 of 3 items passed, 2272 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL vct (not signed off): 30 passed; failed: rebuilt; not applicable: lock, frozen, faults

The own checks in the clone gave the results of E7: flat timing, the scan
flushes, EM (0.769 and 0.884), the IR sum (0.342%), TM2.bR, edge areas, the
abstract check and xcheck pass, and the top floorplan check fails on the
79.38 um square.

10 Floorplan check and the channel bound
========================================

The requirements bound plain channels to 40 um, and the specification
counts gaps that hold no cells out of the utilization's free area. The top
floorplan check had instead held every square of rows without cells to
40 um, which the requirements do not ask, and its bins of ten sites by one
row (4.8 x 3.78 um) found only squares of as many columns as rows. The
check now measures plain channels, core outside the macros and their halos
that no row wholly covers or that a hard blockage touches, on bins of eight
sites by one row, and reports the rows without cells beside it (review
row G8). On the placed layout of E7::

    PASS  plain_channels         largest square without rows outside macros and halos 3.78 um, ending at (3867.84, 7.56), 291 rows, 6 hard blockages (at most 40)
    INFO  empty_rows             largest square of rows without cells 102.06 um, ending at (822.72, 105.84) (placeable area, no limit)
    TOP FLOORPLAN PASS

With the planted fault ``tests/faults/block_band.tcl``, a hard blockage
60 um wide across the strip at x = 1,500 um, it fails::

    FAIL  plain_channels         largest square without rows outside macros and halos 60.48 um, ending at (1560.00, 64.26), 291 rows, 7 hard blockages (at most 40)
    TOP FLOORPLAN FAIL 1 checks

The six hard blockages of the placed database are the halos that the
global placement step blocks; the final database, with 79.38 um of rows
without cells at the strip's west end, passes the same way.
