===========================================
Run top-03: Top Placement and Test Inputs
===========================================

1 Runs
======

P1 to P6 placed the top on the floorplan of top-02 with ``make -f mk/flow.mk
top-place``. Each run was read afterwards in a separate OpenROAD session, one
corner per session, with the partition's Liberty view, placement parasitics,
the committed SDC in the named mode, 5% OCV, the specified uncertainty and
ideal clocks. P1 and P2 were stopped in the flow's setup repair:

::

    [WARNING STA-1010] No common period was found between clocks core_clk and ring_rx_clk.
    0* | ... | -8.037 | -101.7 | -6538.9 | 6028 | u_ring_rx/u_reset_sync/stage1$_DFF_PN0_/SCE

2 Cause and fix
===============

2.1 Test inputs
---------------

The flow reads the SDC without a mode, so that shift paths get hold repair,
and then leaves ``scan_en`` and ``test_mode`` free. Both inputs were timed
against ``core_clk`` and reached the scan enables and reset multiplexers of
the ring and cfg domains, where ``core_clk`` has no common period with the
other clocks and no bound. P1 found 6,028 such endpoints at -8.04 ns. P2 gave
both inputs an input delay per clock with ``-add_delay``, which kept the
``core_clk`` launch and raised the count to 7,572.

P3 cut the two inputs to the three asynchronous clocks in the flow mode only.
The repair then stalled at -0.873 ns on ``u_part0/test_mode``, a 1.77 ns
input budget against a route of 3.7 mm to the west partition at the
functional period. From P4 on, the flow mode cuts their setup entirely and
their hold into the asynchronous domains. In ``func`` and ``shift`` they are
held by case analysis, so neither sign-off mode sees these lines. P3 ended at
-0.391 ns on ``core_clk``, from ``u_txq/u_read_sync/stage2[2]`` to
``u_xchg/queue_word[4]`` through ``nor3_1`` and ``a21oi_1`` stages at 1.0 ns
slew that the stalled repair had left. P4 met ``core_clk`` by 0.01 ns.

2.2 Resets in shift
-------------------

P4 showed seven reset pairs failing in ``shift``, for example:

::

    u_ring_tx/u_write_sync/stage2[4]$_DFF_PN0_/RESET_B   1.66   13.01  -11.34 (VIOLATED)

In ``shift`` a reset port has a 10 ns budget against its own clock. Where it
reaches another domain, through a two-clock structure that takes both raw
resets or through the reset state synchronizers of ``vct_regs``, the crossing
bound ``-from [get_clocks X]`` caught it, at -5.4 to -11.3 ns. In ``func`` the
bounds ``-from [get_ports ...]`` on the resets take priority, so it was clean.
In ``shift`` the crossing bounds now start at the flops of their clock
(``crossing_from`` in ``constraints/vct.sdc``). The two-clock SRAMs are left
out of that set, because ``all_registers -clock ring_rx_clk`` also returns
``u_rx_buffer``. Its read port, clocked by ``ring_tx_clk``, then fell under
the 2 ns bound at -7.52 ns on ``u_ring_tx/output_data[5]``. Shift setup of P6
is +0.20 ns with every reset pair met.

3 Figures
=========

The timing session of P6 in ``func`` at the slow corner reports these lines:

::

    u_part0/core_rst_n (vct_part)           2.41    2.49   -0.07 (VIOLATED)
    u_err_rx/err_ready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.38    6.37    0.01 (MET)
    ring_tx_data[4] (output)                0.10    0.94   -0.84 (VIOLATED)
    u_rx_buffer/u_macro/A_DIN[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.94    0.58   -0.36 (VIOLATED)
    worst slack max -0.84
    tns max -6.34

The runs compare as follows. WNS is that of ``core_clk`` in ``func`` at the
slow corner, TNS covers every functional path, and hold is before the tree.

=====  ===================  =========  =========  ==========  ================================
Run    Stage reached        WNS (ns)   TNS (ns)   Hold (ns)   Worst other path
=====  ===================  =========  =========  ==========  ================================
P1     repair, stopped      -8.04 (f)  \-         \-          6,028 endpoints in repair
P2     repair, stopped      -8.04 (f)  \-         \-          7,572 endpoints in repair
P3     placement            -0.391     -11.56     -0.38       reset to ``u_part0``, -0.47
P4     placement            +0.01      -6.34      -0.36       shift reset, -11.34
P5     placement            -0.02      \-         -0.38       transmit window (top-05)
P6     placement            +0.01      -6.34      -0.36       transmit window, -0.84
=====  ===================  =========  =========  ==========  ================================

Figures marked (f) come from the flow's repair log. The TNS of P4 and P6 is
made up of the nine transmit bits at about -0.7 ns each and the reset path
to ``u_part0``. P6 has 20,131 standard cells on 375,757 um2 besides the
partitions and SRAMs, or 28.9% of the placeable area before the tree. P4
counted 2,820 repair buffers and 318 port buffers. The hold of P6 at the fast
corner is -0.13 ns.

4 Failed and not checked
========================

Three items remain open after P6.

* The reset to the west partition misses its 7 ns bound by 0.07 ns. The
  partition's views are written in the partition's flow mode, where the
  bypass of its reset synchronizer drives 979 ``RESET_B`` pins, so the view
  asks for the pin 2.40 ns ahead of the bound. In ``func`` that path is held
  off by ``test_mode`` = 0. Either the views are written from the
  partition's functional constraints, or the reset gets a buffer chain of its
  own along the south strip.
* Hold before the tree misses at the SRAM data inputs, -0.36 ns at the rx
  buffer's ``A_DIN`` (-0.13 ns fast), -0.13 ns at the drop buffer's
  ``A_DIN`` and -0.07 ns at its ``B_ADDR``. Delay cells or an early macro
  clock are planned for the tree.
* The transmit window (top-05).

No global route, clock tree or IR drop run was made on the top, and the
TopMetal2 spacing was not measured beyond the strap geometry. The views of
P1 to P5 were written from the partition database of P10 and P11 and those
of P6 from the database of P17.
