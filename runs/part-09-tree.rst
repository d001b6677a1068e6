=============================================
Run part-09: SRAM Clocks on the Register Tree
=============================================

1 Runs
======

C18 built the clock tree again on the placed database of P16 and P17 with
``make -f mk/flow.mk part-cts``, on eight threads. Two scripts changed the
tree. ``flow/vct_part/cts.tcl`` (``PRE_CTS_TCL``) takes the four SRAM clock
pins (``A_CLK``) off ``core_clk`` before the tree is built, so the tree
builder sees only registers and clock gates. ``flow/vct_part/clock.tcl``
(``POST_CTS_TCL``) then walks the ungated part of the built tree from the
port through its buffers. Each SRAM gets a ``sg13g2_buf_8`` beside its clock
pin, fed from the nearest tree net whose driver arrives between 0.95 and
1.25 ns:

::

    [INFO FLW-0141] banks\[0\].u_bank/u_sram/u_macro A_CLK off core_clk
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 152 sinks.
    [INFO FLW-0143] banks\[0\].u_bank/u_sram/u_macro A_CLK from clknet_3_2_0_core_clk_regs (1.198 ns, 405 um)
    [INFO FLW-0143] banks\[1\].u_bank/u_sram/u_macro A_CLK from clknet_3_2_0_core_clk_regs (1.198 ns, 36 um)
    [INFO FLW-0143] banks\[2\].u_bank/u_sram/u_macro A_CLK from clknet_3_2_0_core_clk_regs (1.198 ns, 294 um)
    [INFO FLW-0143] banks\[3\].u_bank/u_sram/u_macro A_CLK from clknet_3_3_0_core_clk_regs (1.197 ns, 83 um)
    [INFO RSZ-0032] Inserted 163 hold buffers.

C19 repeated the tree with a hold margin of 0.12 ns for routing (part-10).
C20 also gave every clock sink more than 150 um from its driving buffer a
``sg13g2_buf_8`` of its own, placed at the centre of those sinks. It found
10 such nets, for example:

::

    [INFO FLW-0144] 5 sinks of clknet_5_5__leaf_core_clk_regs on their own buffer at 814.133 107.985
    [INFO FLW-0144] 2 sinks of clknet_5_15__leaf_core_clk_regs on their own buffer at 438.197 504.375
    [INFO RSZ-0032] Inserted 477 hold buffers.

C18 was read in a separate OpenROAD session with propagated clocks and
placement parasitics. The final database (the tree of C20, the routing of
R3, the ECO E8 and the finishing step, see part-10 and part-11) was read in
the same way, one corner at a time, with the SPEF files that sign-off
extracted.

2 Cause and fix
===============

2.1 Skew as the specification defines it
----------------------------------------

The 1.07 ns of C16 (part-07) is the figure of ``report_clock_skew``, which
counts the clock pins of the 16 clock gates as register pins. Those pins
arrive early by design (0.63 to 1.09 ns), because each gate stands ahead of
its own gated subtree. The specification's skew is taken over registers and
SRAM clock pins only, and over those C16 already spread from 1.30 to
1.65 ns, or 0.35 ns, inside the 0.7 ns target. The final database shows the
same effect. ``report_clock_skew`` pairs a fetch register with its own clock
gate and adds the uncertainty:

::

    Clock core_clk
       1.68 source latency banks[2].u_bank/fetch$_DFF_PN0_/CLK ^
      -0.73 target latency banks[2].u_bank/u_fetch_gate/u_cell/CLK ^
       0.20 clock uncertainty
       0.00 CRPR
    --------------
       1.15 setup skew

Over registers and SRAM clock pins the same database gives the following:

::

    RESULT slow arrivals registers+SRAM min 1.298 (banks[3].u_bank/u_sram/u_macro/A_CLK) max 1.895 (banks[1].u_bank/read_data[46]$_DFF_P_/CLK) spread 0.597
    RESULT fast arrivals registers+SRAM min 0.563 (banks[3].u_bank/u_sram/u_macro/A_CLK) max 0.903 (banks[1].u_bank/read_data[32]$_DFF_P_/CLK) spread 0.340

2.2 SRAM clock pins
-------------------

The stock tree builder gives macro clock pins a tree of their own and
balances it only roughly against the registers, and in C16 the SRAM of
``banks[0]`` was the latest clock pin. C18 hangs the SRAMs on the register
tree instead. The arrival window keeps the SRAM clock a little early on
purpose, because the SRAM's clock-to-output time (5.15 ns) and its input
hold (0.85 to 1.05 ns) at the slow corner both favour an early clock. In C18
the SRAM clock pins arrive at 1.31 to 1.39 ns and the registers from 1.30 to
1.57 ns. The tree step needed 163 hold buffers, against 270 in C16.

2.3 Far registers
-----------------

The ungated tree has its leaf buffers in band B and the column, but the
fetch registers of ``banks[0]`` and ``banks[2]`` sit in band A, 280 um from
their leaf buffer. The first whole sign-off run found their clock slew over
the limit at the typical corner (part-11):

::

    FAIL  clocks       8 of 10 items passed, 101 s
            fail slew/func/typ_1p20V_25C: 158.74 ps (at most 150), banks[2].u_bank/fetch$_DFF_PN0_/CLK; 2 of 981 pins over

The leaf buffers of C20 fixed this, and every clock item passed in the
following sign-off runs.

3 Figures
=========

The trees compare as follows. Arrivals are at the slow corner unless a fast
corner is named, and the final column was read on the routed database with
sign-off's parasitics.

==================================  ===============  ===============  ===================
Item                                C16              C18              Final (C20 tree)
==================================  ===============  ===============  ===================
parasitics                          placement        placement        sign-off SPEF
registers and SRAM pins (ns)        1.30-1.65        1.30-1.57        1.298-1.895
spread, slow (ns)                   0.35             0.27             0.597
spread, fast (ns)                   \-               \-               0.340
SRAM clock pins (ns)                own tree         1.31-1.39        from 1.298
insertion delay (ns)                1.65             1.57             1.90
``report_clock_skew`` (ns)          1.07             \-               1.15
hold buffers of the tree step       270              163              477
WNS, slow (ns)                      +0.061           +0.020           +0.1175 (sign-off)
hold (ns)                           +0.051           +0.051           +0.0586 (sign-off)
==================================  ===============  ===============  ===================

The final tree lies 0.10 ns inside the 0.7 ns skew target and 3.2 ns under
the 5.1 ns cap on insertion delay. The tree steps of C19 and C20 repair hold
with a margin of 0.12 ns (part-10), which accounts for their larger count of
hold buffers.

4 Failed and not checked
========================

The spreads come from a separate OpenROAD session and not from a check
of the project, and C16 and C18 were read at the slow corner only. The
flat skew across the top and the partition was not measured. C19 was not
read on its own. The runs were made on the working tree from which 00bf37a
was committed.
