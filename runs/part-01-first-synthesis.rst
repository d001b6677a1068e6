===========================================
Run part-01: First Synthesis and Lane Count
===========================================

1 Runs
======

S1 was the first synthesis of the partition at full size, with eight lanes.
It ran the ORFS synthesis step (Yosys with ABC) against the slow corner
Liberty of the standard cells and of the 256x64 SRAM. S2 and S3 repeated that
step on the RTL of commit 17dc7a6 with ``LANES`` = 8 and ``LANES`` = 4, to
settle the lane count that the Picotee-VCT Specification, section 1, leaves
open between four and eight. The SRAMs are excluded from every cell count and
area below.

The statistics of S1 give these lines:

::

    Chip area for top module '\vct_part': 449707.129600
         4 3.73E+05   RM_IHPSG13_1P_256x64_c2_bm_bist
       979  4.8E+04   sg13g2_dfrbpq_1
        15  462.672   sg13g2_slgcp_1

S2 and S3 report the following:

::

    S2  Chip area for top module '\vct_part': 453190.777600
          981 4.81E+04   sg13g2_dfrbpq_1
           16  493.517   sg13g2_slgcp_1

    S3  Chip area for top module '\vct_part': 443288.160400
          908 4.45E+04   sg13g2_dfrbpq_1
           15  462.672   sg13g2_slgcp_1

2 Findings
==========

S1 gave 3,976 standard cells, 128 of them ABC buffers, on 76,985 um2. That is
a third of the 12,000 cells per partition from which the floorplan had been
sized (Picotee-VCT Specification, section 6), so the partition was sized
again from S1. The logic without ABC buffers takes 73,600 um2. The scan swap
adds 14.5 um2 to each of the 979 registers, which gives 87,800 um2, and 18%
for the tree and repair gives 103,600 um2. At 53% this needs 195,400 um2 of
placeable area. The SRAM stack with its halos takes 794.5 x 535.1 um, or
425,100 um2, and on a core width of 894.7 um both together need a core height
of 694 um. The first floorplan (part-02) therefore used a die of
904.32 x 703.08 um.

Both lane counts lie far below the estimate of 12,000 cells. Eight lanes come
nearer to it, and only eight lanes retire a sync symbol in 512 cycles, while
four would double the pass to 1024 cycles. ``LANES`` therefore stays at 8.
Flip-flops take about 60% of the logic area (48,058 of 80,469 um2 in S2), so
halving the lanes saves only 12% of the area.

The two flip-flops and the clock gate that S2 has beyond S1 match the
registered ``part_id`` in ``rtl/vct_part_ctrl.v`` and the second lane clock
gate in ``rtl/vct_part.v``, both added in part-06.

3 Figures
=========

The three syntheses compare as follows.

=====  =========  ==========  ==========  ===========  ==================
Run    ``LANES``  Cells       Flip-flops  Clock gates  Area (um2)
=====  =========  ==========  ==========  ===========  ==================
S1     8          3,976       979         15           76,985
S2     8          4,124       981         16           80,469
S3     4          3,308       908         15           70,566
=====  =========  ==========  ==========  ===========  ==================

4 Not checked
=============

No timing was read on the synthesized netlists, and none of them was
simulated. S3 was not placed, so its area is the synthesis figure alone. The
unit testbench and lint were run on the RTL with both lane counts in part-06.
