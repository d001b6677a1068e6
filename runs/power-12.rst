===============================================
Release 1.2: clock network power at both levels
===============================================

Release 1.1's power analysis (integration notes, section 8.2) puts 20.3 mW
of the block's 69.8 mW in the top's clock network, more than all the top's
registers and logic together. This record breaks that figure down, names
the cause, and follows the runs of release 1.2 that recover it.

1 Analysis of release 1.1
=========================

1.1 Method
----------

The breakdown reads the inputs of the sign-off command's own power
analysis of release 1.1 (runs SO16 for the top and SO23 for the partition,
design commit a80e442): its Liberty views at the typical corner, the final
database, the typical SPEF, the port loads and the workload activity of the
bench. ``scripts/clock_power.tcl`` repeats that analysis in OpenSTA,
without clocks as the command does, and then loads the clocks of the
command's constraint step to trace the network. ``scripts/clock_power.py``
writes the tables below. A cell belongs to the clock network where the
command's own clock group lists it (a cell whose output carries a clock).
A net's switching power is split between the tree's own nets (wire and the
input pins of tree cells) and the sink pins (register, clock gate and
macro clock pins) in proportion to their capacitance. Both runs reproduce
the command's figures exactly: 38.849 mW of the top's own cells, of which
20.331 mW in the clock group, and 7.750 mW for the partition, of which
3.609 mW. OpenSTA's report, as printed for the top::

    Group                   Internal   Switching     Leakage       Total
                               Power       Power       Power       Power (Watts)
    --------------------------------------------------------------------
    Sequential           1.15456e-02 9.31335e-05 2.54381e-06 1.16413e-02  30.0%
    Combinational        1.31179e-02 8.06380e-03 4.85190e-06 2.11866e-02  54.5%
    Macro                6.01771e-03 3.62215e-06 3.18901e-07 6.02165e-03  15.5%
    Total                3.06811e-02 8.16055e-03 7.71727e-06 3.88493e-02 100.0%

With no clock defined, OpenSTA counts the clock tree with the
combinational cells. The command then regroups them.

1.2 Top, by clock and by part of the tree
-----------------------------------------

The top's clock network holds 1,312 cells. The figures are in mW.

===========  =====  ========  ========  =========  ======
Clock        Cells  Internal  Own nets  Sink pins  Total
===========  =====  ========  ========  =========  ======
core_clk     1,067  9.905     4.763     1.207      15.876
ring_tx_clk  189    2.446     1.258     0.092      3.796
ring_rx_clk  23     0.306     0.110     0.013      0.429
cfg_clk      33     0.155     0.056     0.018      0.229
===========  =====  ========  ========  =========  ======

``ring_tx_fwd_clk`` is the output of the forwarded-clock path, whose cells
carry ``ring_tx_clk`` first and are counted with it.

=========================  =====  ========  ========  =========  =====
Part of the tree           Cells  Internal  Own nets  Sink pins  Total
=========================  =====  ========  ========  =========  =====
leaf buffers               616    5.899     1.978     1.257      9.135
branch buffers             491    4.809     3.450     0.000      8.260
tree builder's delays      76     1.397     0.451     0.007      1.855
root and trunk             66     0.538     0.266     0.065      0.869
clock gates                39     0.085     0.003     0.000      0.089
delay cells, tree step     13     0.049     0.015     0.001      0.065
delay cells, flow's ECO    11     0.033     0.024     0.000      0.057
=========================  =====  ========  ========  =========  =====

The root and trunk are the flow's own core_clk trunk and branch buffers
and the tree builder's first buffer of each clock. The tree builder's
delays are the buffers that it puts ahead of a short subtree to balance
it against a longer one.

1.3 Shape of the top's tree
---------------------------

1,153 of the 1,312 cells are ``sg13g2_buf_16``. The rest are 52
``sg13g2_inv_1`` and 32 larger inverters (the tree builder's dummy loads),
39 clock gates, 16 ``sg13g2_buf_2``, 9 delay gates, 6 ``sg13g2_buf_8`` and
5 ``sg13g2_buf_1``. The tree builder's log names the cause::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
    [INFO CTS-0097] Characterization used 1 buffer(s) types.

With no cell list, it took the largest buffer for every role. Its largest
trees span the strip::

    [INFO CTS-0098] Clock net "core_clk_regs"
    [INFO CTS-0099]  Sinks 1447
    [INFO CTS-0100]  Leaf buffers 184
    [INFO CTS-0101]  Average sink wire length 1997.04 um
    [INFO CTS-0102]  Path depth 14 - 15
    [INFO CTS-0098] Clock net "ring_tx_clk_regs"
    [INFO CTS-0099]  Sinks 196
    [INFO CTS-0101]  Average sink wire length 1951.09 um
    [INFO CTS-0102]  Path depth 14 - 14

The free core_clk registers of the strip and the ring_tx_clk registers,
which reach from the ring pins at the east edge to the drop buffer's
write side at the west end, hang on H-trees 3.8 mm wide with a buffer every
100 um, 14 to 15 deep. Counted from the clock port through the flow's
trunk, the deepest register sits 30 cells down. The leaves drive 1 to 8
sinks (8 sinks: 243 leaves, 7: 17, 6: 107, 5: 37, 4: 193, 1 to 3: 19). 518 cells toggle
on every core cycle. The clock wire of the top is 136 mm long, 39% of it on
leaf nets, as listed below in um.

=====================  ======  ======  ======  ======  =======
Part of the tree       Metal2  Metal3  Metal4  Metal5  Total
=====================  ======  ======  ======  ======  =======
leaf buffers           16,254  40,321  1,229   7,611   65,415
branch buffers         9,703   32,525  4,754   11,127  58,108
tree builder's delays  861     4,821   273     880     6,834
root and trunk         752     3,447   165     1,270   5,634
other                  192     203     41      0       436
=====================  ======  ======  ======  ======  =======

A ``sg13g2_buf_16`` takes 0.078 pJ of internal energy a rising edge at the
typical corner and presents 17.0 fF at its input, against 0.019 pJ and
3.7 fF for a ``sg13g2_buf_4``. The 1,153 large buffers take 12.56 mW of
internal power, and their inputs 19.6 pF of the network's 67.6 pF.

1.4 Gating
----------

The top has 39 clock gates in use and 13 spares. 1,639 of its 3,690
registers sit behind a clock gate or on the slower cfg_clk, and 2,051 are
clocked on every cycle of their clock. The gates and their enables on the
workload are listed below.

=====================================  =====  ===============
Gate                                   Count  Enabled
=====================================  =====  ===============
``u_regs/shadow[*].u_clock_gate``      16     0.00% each
``u_regs/u_active_clock_gate``         1      0.00%
``u_txq/queue[*].u_entry_gate``        16     0.30% each
``u_xchg/u_buffer0_clock_gate``        1      1.0%
``u_xchg/u_buffer1_clock_gate``        1      1.0%
``u_xchg/u_queue_clock_gate``          1      4.5%
``u_drop/u_word_gate``                 1      4.5%
``u_txq/u_send_gate``                  1      6.3%
``u_ring_tx/u_beat_gate``              1      99.6%
=====================================  =====  ===============

Of the registers clocked on every cycle, 625 change less than once in
2,800 cycles on the workload, and they take 3.49 mW of internal power.
The largest such banks are ``u_err_rx/pilot_negative`` (55 of 64 bits),
``u_regs/core_rdata`` (31), ``u_merge/last_seq`` (24),
``u_regs/exchange_timeout_limit``, ``u_regs/hold_limit`` and
``u_xchg/units`` (16 each), ``u_merge/last_index`` (15),
``u_xchg/prescale`` (10), and some twenty 8-bit sequence and step
registers of ``u_merge``, ``u_xchg``, ``u_err_rx`` and ``u_regs``, and
eight bits of each stage's ``chain_rd_data_out``. Their power counts in the
sequential group, not the clock network's.

1.5 Partition
-------------

The partition's tree has the same fault. Of its 423 clock cells, 368 are
``sg13g2_buf_16``, for 990 registers, 4 SRAMs and 16 clock gates, and its
log gives the same three lines (CTS-0050, CTS-0051, CTS-0049). Its clock
network takes 3.609 mW, 47% of the partition's 7.750 mW, and 14.4 mW over
the four copies.

=========================  =====  ========  ========  =========  =====
Part of the tree           Cells  Internal  Own nets  Sink pins  Total
=========================  =====  ========  ========  =========  =====
leaf buffers               237    1.154     0.387     0.141      1.681
branch buffers             139    0.907     0.535     0.000      1.442
tree builder's delays      13     0.266     0.077     0.006      0.350
root and trunk             18     0.064     0.028     0.000      0.091
clock gates                16     0.040     0.004     0.000      0.045
=========================  =====  ========  ========  =========  =====

Its gating is already thorough: 839 of its 991 registers sit behind one of
16 gates, and only 17 registers are clocked on every cycle while idle
(0.10 mW). The partition is therefore in scope for the same fix, and
release 1.2 rebuilds both levels.

1.6 Fix
-------

The fault lies in the tree builder's cells, not in the gating or the
trunk. Release 1.2 gives the tree builder ``sg13g2_buf_4`` for the leaves,
``sg13g2_buf_4`` and ``sg13g2_buf_8`` for the wire segments and
``sg13g2_buf_8`` for the root, at both levels, with every other setting
unchanged. The specification, section 3.3, derives the expected saving
from the tree of release 1.1: 20.3 to 12.0-12.4 mW at the top, 3.61 to
about 2.3 mW in each partition, and about 57 mW for the block. Gating
the idle banks of section 1.4 needs an RTL change and would save at most
about 3.5 mW of register power. It is left out while the cell change
meets both goals.

2 Partition runs
================

The partition's stage runs of release 1.2 ran in a build folder of their
own from synthesis, with the working tree before the commit that lands
them. Each took about 8 minutes to GDS on eight threads.

2.1 PW1: first build with the new cells
---------------------------------------

The tree builder reported the cells it was given::

    [INFO CTS-0050] Root buffer is sg13g2_buf_8.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_8.

and the clock step sized 195 of its buffers down to ``sg13g2_buf_4`` and
two up to ``sg13g2_buf_16`` by their loads. Two faults showed. The spares
were marked dont_touch before ``global_connect``, which passes over such
cells, so their supply pins stayed open. And read flat on the routed
layout, the partition's registers now spread from 1.180 to 1.902 ns after
the clock pin (0.72 ns, against 0.56 ns in release 1.1). The registers of
``u_ctrl/u_active_gate`` came first and those of the lane gates and the
fetch gates last, each gated tree being 0.2 to 0.45 ns apart from the free
registers. The slower cells had widened the tree builder's rough balance
between gated and free branches (review row C4). The supply pins are now
joined before the spares are held, and the clock step balances the gated
branches as the top does, but both ways: each group of registers, free or
gated, is delayed at its root until its mean arrival is within 0.08 ns of
the latest group's.

2.2 PW2: sign-off of the cell change alone
------------------------------------------

A second build with the spares' supply fixed but without the balance was
signed off (run SO24) to measure the cell change alone. Its clock network
took 1.993 mW against 3.609 mW, and the partition 6.160 mW against 7.750.
It failed setup by 0.154 ns at the slow corner, from
``u_ctrl/compute_bank_q[1]`` to ``lanes[4].u_lane/new_value[15]``, a path
between two gated branches far apart in time. Its skew figure was
0.782 ns.

2.3 PW3: balanced gated branches
--------------------------------

With the balance, the clock step delayed twelve gates by 0.11 to 0.33 ns
and the free registers' root by 0.16 ns::

    [INFO FLW-0177] u_ctrl/u_active_gate/u_cell 193 registers 0.303 ns early, delayed 0.330 ns
    [INFO FLW-0176] delaybuf_11_core_clk 152 free registers 0.142 ns early, delayed 0.164 ns
    [INFO FLW-0147] free registers from 1.670 ns, SRAM taps 1.320 to 1.620 ns

Read flat on the routed layout, the registers and SRAM clock pins now
spread from 1.412 to 1.865 ns (0.45 ns). Its sign-off, SO25, passed every
check but the record, whose figures were those of release 1.0 (cell area,
power and wire length moved by more than 2%). The run table's rows were
written again from it, and every later run of the partition compares with
them.

3 Top runs
==========

The top's stage runs read PW3's views and ran on eight threads. Each
started from the stage that its change reached: TW1 and TW2 from
synthesis, TW3 from global routing on TW2's placement, TW4 to TW6 from the
ECO on TW3's routed database, TW7 from synthesis again, TW8 from global
routing on TW7's placement and TW9 from the ECO on TW8's routed database.

3.1 TW1 and TW2: the strip above the rx buffer
----------------------------------------------

The clock step of TW1 sized 165 of the tree builder's buffers down to
``sg13g2_buf_4``, 99 up to ``sg13g2_buf_8`` and two to ``sg13g2_buf_16``.
Its global route ended with two cells over capacity on Metal5::

    Metal5          282988         92049           32.53%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put them in one column of cells at x = 3,564 um, in
the strip above the rx buffer, 115 um tall, which every east-west wire
between the east region and the rest crosses. Release 1.1 had routed it
with no overflow but no room either. TW2 reduced Metal5's reserve in that
strip alone with a region adjustment, which the router applies on top of
the layer's own and so took capacity away instead: 16 cells overflowed.
TW2 also brought in the balance of the gated branches, which at the top
delayed 36 gates by 0.12 to 0.62 ns and the two roots of the free
registers by 0.42 and 0.45 ns, and put the top's registers at 3.88 to 4.21
ns against the partitions' span of 3.70 to 4.30 ns on placement parasitics
(TW1: 3.50 to 4.11 ns). TW3 keeps 0.10 of Metal5 in reserve over the whole
die instead of 0.15. Its global route had no overflow::

    Metal5          303157         89422           29.50%             0 /  0 /  0

and the router's antenna repair, with the hardened inputs at half their
gate area, put 33 diodes where its check failed. Detailed routing ended
with no violation.

3.2 TW4 and TW5: the drop buffer's clock
----------------------------------------

Flat timing of TW3 failed the core clock skew at the slow corner, 0.761
against 0.7 ns. All sinks but one lay within 3.733 to 4.278 ns, and the
drop buffer's core clock pin came at 3.517 ns. It hangs on the tree
builder's macro tree, which the builder balances only roughly, and the
slower cells had moved it 0.37 ns before the top's registers. The ECO now
delays a ring SRAM's core clock pin, beside the pin, until it lies 0.68 ns
before the latest partition register. TW4 ran a first version of that
step, which aimed at the earliest top register and placed its delay cells
at the SRAM's corner, 400 um from the pin. It delayed the pin by 0.70 ns
instead of 0.40, which cost the SRAM's read path 0.48 ns of setup. TW5::

    [INFO FLW-0187] u_drop/u_buffer/u_macro B_CLK 0.146 ns early, delayed 0.112 ns

put the pin at 3.742 ns, and flat timing of TW5 with PW3 passed at both
corners:

==================  ===========  ===========
Flat timing         Slow corner  Fast corner
==================  ===========  ===========
setup WNS           +0.029 ns    +0.073 ns
worst hold          +0.085 ns    +0.048 ns
core_clk skew       0.546 ns     0.376 ns
core_clk insertion  3.733-4.279  1.644-2.020
==================  ===========  ===========

3.3 TW6: clock slew of the long ring_tx leaves
----------------------------------------------

The sign-off of TW5, SO17, failed the clock slew at the typical corner on
six pins and was stopped there::

    fail slew/func/typ_1p20V_25C: 230.94 ps (at most 150), u_ring_tx/u_write_sync/stage1[7]$_DFF_PN0_/CLK; 6 of 3664 pins over

All six hang on one leaf of the ring_tx_clk tree, ``clknet_5_28_1``,
whose seven registers lie from x = 2,771 to 3,638 um, three at each end of
an 870 um wire. Its driver was already a ``sg13g2_buf_16``, so the slew
came from the wire. Release 1.1 had the same leaves with its largest slew
at 0.138 ns. The ECO now gives registers whose clock slew at the slow
corner passes 0.17 ns, about 0.14 ns at the typical corner, a
``sg13g2_buf_8`` at the centre of each group within 150 um. In TW6 it
buffered the two groups of that leaf and both clock pins of the drop
buffer::

    [INFO FLW-0191] 3 registers of clknet_5_28_1_ring_tx_clk_regs on clock_slew_2 at 2785.1 158.0
    [INFO FLW-0191] 3 registers of clknet_5_28_1_ring_tx_clk_regs on clock_slew_3 at 3640.9 200.9

3.4 TW7: no credit for the partition's input diodes
---------------------------------------------------

The stricter antenna deck failed on TW6's GDS::

    STRICT ANTENNA FAIL top: 54 markers on 6 gates, largest ratio 669.9

Four of the gates stand 5 to 13 um inside the partitions' south edge,
behind partition inputs, at ratios of 235 to 670, and two behind the top's
own ``err_`` inputs at 201 and 202. The partition's LEF of release 1.2
gave each input the diffusion area of the diode on its net inside the
partition, so the top's router took those nets as protected and put no
diode on them. That diode stands 36 to 105 um from the gate and joins it
only through the partition's upper metal, which the stricter deck does not
count. The LEF now gives diffusion to outputs only, and TW7 ran the top
again from its floorplan, where the flow reads the LEF into its database.

TW7 gave the partition inputs 51 diodes where TW3 had 33, but the two
hold buffers behind ``err_data[16]`` and ``err_data[17]`` stayed at 201
and 202 by the stricter deck, which reads a pin's wire differently from the
router, whose check passed them even with a margin of 20%. After global
routing, when hold repair has put the final gate behind each input, every
signal input of the top without a diode now gets one beside each gate that
its pin drives (110 in TW8). The ECO's walk along the receive lanes had to
learn to pass over those diodes.

3.5 TW8 and TW9: the drop buffer's read path
--------------------------------------------

In TW8 the one ``sg13g2_buf_2`` beside the drop buffer's core clock pin
became a ``sg13g2_buf_4``, and the pin arrived at 3.769 ns. Timing of TW8
by the sign-off command (``--only slack``) then failed by 0.014 ns on the
drop buffer's read path::

    fail setup/func/slow_1p08V_125C: -0.014387 ns (at least 0), u_drop/u_buffer/u_macro/B_DOUT[27] to u_drop/packet_word[27]$_DFF_PN0_/D

The SRAM's output drove its 61 fF wire through the ECO's ``sg13g2_buf_2``
in 0.25 ns. TW9 puts a ``sg13g2_buf_4`` there for every SRAM output that
the ECO buffers.

4 Result
========

4.1 Power before and after
--------------------------

The figures below are the sign-off command's own, at the typical corner
on the workload activity, and the breakdowns those of ``make
clock-power`` on the same runs: SO16 and SO23 of release 1.1 (M4), and
SO20 and SO26 of release 1.2, on TW9 and PW3. Power is in mW.

=========================  ===========  ===========
Figure                     Release 1.1  Release 1.2
=========================  ===========  ===========
block                      69.85        55.72
top's own cells            38.85        30.98
top clock network          20.33        12.56
partition                  7.750        6.184
partition clock network    3.609        2.037
=========================  ===========  ===========

By clock, at the top:

===========  ========  ========  ========  ========
Clock        1.1 cell    1.1 mW  1.2 cell    1.2 mW
===========  ========  ========  ========  ========
core_clk         1067    15.876      1135     9.850
ring_tx_clk       189     3.796       187     2.348
ring_rx_clk        23     0.429        23     0.222
cfg_clk            33     0.229        33     0.139
===========  ========  ========  ========  ========

By part of the tree, at the top:

================  ========  ========  ========  ========
Part of the tree  1.1 cell    1.1 mW  1.2 cell    1.2 mW
================  ========  ========  ========  ========
leaf                   616     9.135       608     5.195
branch                 491     8.260       506     5.077
builder delay           76     1.855        80     1.064
root and trunk          66     0.869        66     0.753
clock gate              39     0.089        39     0.087
tree step delay         13     0.065        71     0.332
ECO delay               11     0.057         8     0.050
================  ========  ========  ========  ========

4.2 Tree figures
----------------

The tree's shape before and after, at the top (SO16 and SO20) and in a
partition (SO23 and SO26):

=========================  ============  ============  ===========  ===========
Figure                     Top 1.1       Top 1.2       Part 1.1     Part 1.2
=========================  ============  ============  ===========  ===========
clock cells                1,312         1,378         423          438
``sg13g2_buf_16``          1,153         28            368          4
``sg13g2_buf_8``           6             762           14           172
``sg13g2_buf_4``           0             371           0            207
leaves with 8 sinks        243 of 616    242 of 608    0 of 237     0 of 230
deepest cell from the pin  30            31            12           14
clock wire (mm)            136.4         134.2         20.5         20.2
core_clk skew, flat        0.625         0.543         \-           \-
insertion, flat (ns)       3.41-4.04     3.77-4.31     \-           \-
=========================  ============  ============  ===========  ===========

Skew and insertion are the flat figures at the slow corner (M4 for
release 1.1, TW9 for release 1.2). The leaves of the partition drive at
most 7 sinks in either release.

4.3 Worst slack of each clock
-----------------------------

The worst setup and hold slack of each clock over both modes and the slow,
typical and fast corners, from the sign-off runs' timing tables
(``scripts/clock_slack.py``), in ns:

=================================  =========  =========  =========  =========
Clock                              Setup 1.1   Hold 1.1  Setup 1.2   Hold 1.2
=================================  =========  =========  =========  =========
top, cfg_clk                           2.966      0.161      3.114      0.150
top, cfg_clk to macros                 1.357          -      1.000          -
top, cfg_clk to outputs                7.963      0.322      7.820      0.269
top, core_clk                          0.051      0.081      0.056      0.067
top, core_clk to macros                2.000      0.096      1.552      0.349
top, core_clk to outputs               1.785      0.216      1.805      0.214
top, macro to macro                    1.016      1.044      1.063      0.986
top, macros and inputs to outputs      3.063      0.626      3.017      0.636
top, ring_rx_clk                       3.306      0.149      3.326      0.139
top, ring_rx_clk to macros             6.626      0.126      6.018      0.111
top, ring_rx_clk to outputs            5.804      0.401      5.834      0.384
top, ring_tx_clk                       0.993      0.123      0.799      0.065
top, ring_tx_clk to macros             2.854      0.164      1.921      0.158
top, ring_tx_clk to outputs            0.046      0.134      0.019      0.059
partition, core_clk                    0.293      0.074      0.273      0.080
partition, core_clk to macros          0.624      0.161      1.079      0.209
partition, core_clk to outputs         3.362      0.105      3.274      0.109
partition, macro to macro              2.734      0.518      2.996      0.471
=================================  =========  =========  =========  =========

Release 1.1's figures are those of SO16 and SO23. The thinnest margins of
release 1.2 are the top's core clock setup at +0.056 ns (release 1.1
+0.051), on the drop buffer's read path, and the transmit bits' setup
against the forwarded clock at +0.019 ns (+0.046), whose window moved with
the smaller leaves of the ring_tx_clk tree. Hold in the ring_tx_clk domain
came down from +0.123 to +0.065 ns in shift mode at the fast corner. Each
passes.

5 Full run and release runs
===========================

M5, ``make signoff`` in a clean clone of 8e219cf, rebuilt PW3 and TW9
byte for byte (final DEF and netlists) and signed off the partition
(SO28, SIGNOFF PASS). It was stopped in the top's hand-off, because the
release run SO19 on TW9 at the same commit had just failed the top's
record check alone: the top's rows came from SO18 on TW6, and the count
of excepted endpoints, which must match exactly, was 3,507 on TW9 against
3,499. SO19 passed every other check, DRC and the eleven planted faults
included. The rows were written again from SO19 (commit 9eb530b), and the
release run SO20 on TW9 then gave SIGNOFF PASS, 33 checks, with the
eleven planted faults caught.

M6, ``make signoff`` in a clean clone of 9eb530b with an empty build
folder, 83 minutes, rebuilt PW3 and TW9 byte for byte, wrote the committed hand-off views unchanged and gave::

    SIGNOFF PASS vct_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vct: 32 passed; not applicable: frozen, faults

Every own check passed on its build.

The partition's release run SO27 on PW3 at 8e219cf gave::

    SIGNOFF PASS vct_part: 31 passed; not applicable: frozen, rebuilt, levels


6 Not checked
=============

The expected figures of the specification, section 3.3, were derived on
release 1.1's tree with each cell resized and its shape kept. The table
below compares them with the measured figures of section 4.1, taken from
the top's release run SO20 on TW9 and the partition's sign-off SO26 on PW3.
The difference is the measured figure less the expected one, in percent
of the expected one.

=======================  ============  ========  =============  ====
Figure                   Expected      Measured  Difference     Run
=======================  ============  ========  =============  ====
top clock network        12.0-12.4 mW  12.56 mW  +1.3 to +4.7%  SO20
partition clock network  about 2.3 mW  2.037 mW  -11.4%         SO26
block                    about 57 mW   55.72 mW  -2.2%          SO20
=======================  ============  ========  =============  ====

The top's clock network lies just above the expected range, and the
partition's well below its estimate. Glitch power is left out by the
command, and the slow and fast corners were not analysed for power. The
gated banks that the analysis found idle were not changed. The ECO's
delay estimates carry no parasitics for the nets that they make, so its
SRAM clock step was tuned on the routed results of TW4 to TW9, not
derived. ``scripts/clock_power.py`` and ``scripts/clock_slack.py`` were
seen to stop on a damaged table (``CLOCK POWER FAIL ... no number in
internal_w``, ``CLOCK SLACK FAIL no timing tables``), and
``scripts/lef_antenna.tcl`` on a LEF pin that the database lacks.
