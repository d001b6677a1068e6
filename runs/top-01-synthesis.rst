==================================
Run top-01: First Top Synthesis
==================================

1 Runs
======

T1 was the first synthesis of the top ``vct`` at full size, with the ORFS
synthesis step against the slow corner Liberty. The partition was to be a
black box, but with only its top file read, the ``hierarchy -check`` that ORFS
runs ahead of ``blackbox`` stopped on the missing partition submodules. The
slang frontend stopped on them as well, even with ``--blackboxed-module``. T1
therefore read the partition RTL in full, added the 1P SRAM Liberty for
synthesis only and named ``vct_part`` in ``SYNTH_BLACKBOXES``. Its statistics
give these lines:

::

    17351 4.98E+05 vct
        2 1.93E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
     3662 1.79E+05   sg13g2_dfrbpq_1
        4        -   vct_part

T2 repeated the step while the partition RTL was being changed in its own
work, and Yosys stopped because module ``vct_part_bank`` had no port named
``read_data``. T3 reads the partition from its slow Liberty view, written
from the partition's placed database by the ``part-views`` target of
``mk/flow.mk``, so that the top's synthesis no longer depends on the
partition RTL. Its statistics give these lines:

::

    17402  2.4E+06 cells
        2 1.93E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
     3664 1.79E+05   sg13g2_dfrbpq_1
        4  1.9E+06   vct_part
   Chip area for top module '\vct': 2400805.988600

2 Findings
==========

T1 gave 17,345 standard cells besides the two SRAMs and the four partitions,
about 1,000 of them ABC buffers, on about 305,000 um2. That is a third more
than the 13,000 cells from which the top had been sized, and about four times
the logic of one partition (80,469 um2 in part-01). The partition, on the
other hand, came out at a third of its estimate. The plan's top had 0.49 mm2
of placeable area and partitions of 905 x 965 um, so the floorplan was redone
from both syntheses (top-02).

The units of T1 compare as follows, counted per instance.

==================  ========  ==========
Unit                Cells     Area (um2)
==================  ========  ==========
``vct_merge``       5,861     86,200
``vct_regs``        3,459     66,600
``vct_xchg``        1,609     27,000
``vct_txq``         1,432     36,600
``vct_err_rx``      1,394     23,400
``vct_drop``        721       11,900
``vct_chan_stage``  498       9,080
``vct_ring_tx``     497       6,680
``vct_ring_rx``     108       2,090
==================  ========  ==========

The SDC was read on the netlist of T1 in OpenSTA in functional and shift
mode. Every one of the ten crossing pairs that it bounds has paths.
``check_setup`` lists the partition outputs as unconstrained, which is
expected for black boxes, and ``ring_tx_fwd_clk`` without an output delay.
That port carries the generated clock that the transmit window is measured
against, so it keeps no output delay. At synthesis the ``ring_tx`` outputs
missed the 0.4 ns window by 0.34 ns with ideal clocks and no wires, which is
taken up in top-05.

3 Figures
=========

The two syntheses that finished compare as follows. Area is the logic without
the partitions and the SRAMs.

=========================  ===============  ===============
Item                       T1               T3
=========================  ===============  ===============
partition read as          RTL, black box   slow Liberty view
cells (no block, no SRAM)  17,345           17,396
flip-flops                 3,662            3,664
area (um2)                 about 305,000    305,800
=========================  ===============  ===============

4 Checks and what was not checked
=================================

``signoff run --early`` was run on the netlist of T3 with each state of the
SDC and gave SIGNOFF PARTIAL, with 19 of 19 constrained items, 25 of 25 SDC
items and 3 of 3 exceptions. The command noted that the transmit multicycle
paths need the project's own proof, which is open (top-05). The netlists were
not simulated, and no timing beyond the SDC check above was read on them.
