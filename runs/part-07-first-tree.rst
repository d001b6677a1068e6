=============================
Run part-07: First Clock Tree
=============================

1 Runs
======

C11 built the first clock tree on the placed database of P11 with the ORFS
tree step. ``flow/vct_part/clock.tcl`` runs after it as ``POST_CTS_TCL``. It
reads the SDC again, so that the port budgets count from the built tree's
mean arrival, and then repairs setup and hold. The SDC written after the tree
carries ``-reference_pin`` on every port delay (253 lines). C16 repeated the
step once on the placed database of P16 (part-06) with ``make -f mk/flow.mk
part-cts``. Both were read in a separate OpenROAD session with propagated
clocks and placement parasitics.

The repair in C11 reports the following:

::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.518 |       -1.0 |       -1.0 |      2 | u_ctrl/u_active_gate/u_cell/GATE
        final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.011 |        0.0 |        0.0 |      0 | u_lane_gate/u_cell/SCE
    [INFO RSZ-0046] Found 343 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 296 hold buffers.

The timing session gives the clock latency of C11:

::

       0.72    2.19 latency
               1.47 skew

and that of C16:

::

       0.58    1.65 latency
               1.07 skew
    worst slack max 0.061
    tns max 0.000
    worst slack min 0.051
    [INFO RSZ-0032] Inserted 270 hold buffers.

2 Cause and fix
===============

The repair left C11 at +0.011 ns by its own parasitics, but the timing
session found -0.011 ns on a clock gating check, from ``scan_en`` into the
``SCE`` pin of the lane clock gate. The skew of 1.47 ns is twice the
0.7 ns target. The stock tree puts the four SRAM clock pins on a macro tree
of their own and balances the 16 gated branches only coarsely.

C16 met setup and hold, and its insertion delay of 1.65 ns lies well under
the 5.1 ns cap. The skew fell to 1.07 ns on the placement of P16, but it is still
over the target. The earliest clock pin is a ``read_data``
register of ``banks[3]`` (0.57 ns on the falling edge) and the latest is the
``A_CLK`` pin of the SRAM of ``banks[0]`` (1.67 ns), because the stock tree
still keeps the SRAM clock pins on their own tree. No fix for the skew was
made in these runs.

3 Figures
=========

The two trees compare as follows.

==========================  ===============  ===============
Item                        C11              C16
==========================  ===============  ===============
placed database             P11              P16
WNS, slow (ns)              -0.011           +0.061
TNS (ns)                    -0.011           0
hold (ns)                   +0.040           +0.051
insertion delay (ns)        2.19             1.65
skew (ns)                   1.47             1.07
hold buffers                296              270
cells (no SRAM)             6,342            6,117
area (um2)                  \-               120,866
==========================  ===============  ===============

4 Failed and not checked
========================

Both trees fail the 0.7 ns skew target. Part-09 shows that the 1.07 ns of C16 is
a ``report_clock_skew`` figure that counts the clock pins of the 16 clock
gates, and that over registers and SRAM clock pins, as the specification
measures skew, C16 spread only 0.35 ns (1.30 to 1.65 ns). The skew and latency are those of the
partition alone with placement parasitics, and the flat skew across the top
and the partition was not measured. The clock slew at the tree's pins was not
measured, global route overflow was not rerun after the tree, and the area of
C11 was not recorded. Neither database was routed.
