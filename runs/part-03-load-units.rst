=============================================
Run part-03: Output Load Units and Die Height
=============================================

1 Runs
======

P1 was the first placement of the partition, on the 904.32 x 703.08 um die.
Every ``rd_data`` output missed setup by more than 3 ns, and the worst path
ended in a buffer driving 10 pF:

::

    worst slack max -3.365
    tns max -188.021
    rd_data[46] (output)                    4.75    8.12   -3.37 (VIOLATED)
    Fanout      Cap     Slew    Delay     Time   Description
         1   10.012    8.732    5.448    6.650 ^ wire1437/X (sg13g2_buf_8)

P2 placed the same floorplan with the corrected load and met setup. P3 then
made the die taller to leave room for the clock tree.

2 Cause and fix
===============

``constraints/vct_part.sdc`` set the output load with ``set_load 10.0``,
meant as 10 fF. The kit's Liberty counts capacitance in pF, so the load was
a thousand times too large. The partition outputs now carry
``set_load 0.010``, and the ring outputs of the top carry 0.040 in
``constraints/vct.sdc``.

The stock flow repairs no setup timing before the clock tree once
``REMOVE_ABC_BUFFERS`` is 1. A setup repair with ideal clocks was therefore
added after ``repair_design`` in ``flow/vct_part/repair.tcl``, which runs as
``POST_RESIZE_TCL``.

P2 met setup by 0.014 ns, but its placed cells already took 52.1% of the
placeable area. ``repair_design`` had inserted 701 buffers to hold the
fanout of the ``scan_en``, reset and select nets to 8. The clock tree and
the hold buffers come on top of that, so the core was made six rows
(22.68 um) taller for P3, on a die of 904.32 x 725.76 um. Utilization is the
standard-cell area over the core less the SRAMs and their halos (Picotee-VCT
Specification, section 6).

The worst paths after the fix are listed below.

=====  ==================================  ===================================  =======
Run    Start                               End                                  Slack
=====  ==================================  ===================================  =======
P2     ``u_ctrl/issue_count[2]``           ``u_ctrl/fetch_sign[4]`` D           +0.014
P3     ``part_id[1]`` (input)              ``banks[0]`` SRAM ``A_MEN``          +0.111
=====  ==================================  ===================================  =======

The P2 path spends 4.5 ns in a tree of nine ``sg13g2_buf_1`` on the fanout
of ``issue_count``. The P3 path decodes the ``part_id`` port into the SRAM
enable with no register after the port, and a ``sg13g2_nand4_1`` driving
99 fF adds 1.45 ns. ``part_id`` was registered in part-06.

3 Figures
=========

The three runs compare as follows.

=====================  ================  ================  ================
Item                   P1                P2                P3
=====================  ================  ================  ================
die (um)               904.32 x 703.08   904.32 x 703.08   904.32 x 725.76
output load            10 pF             10 fF             10 fF
WNS, slow (ns)         -3.365            +0.014            +0.111
TNS (ns)               -188.02           0                 0
hold (ns)              -0.650            -0.643            -0.648
cells (no SRAM)        about 5,700       5,743             5,706
area (um2)             \-                102,670           102,189
utilization            \-                52.1%             47.0%
=====================  ================  ================  ================

4 Checks and what was not checked
=================================

``constraints/vct_part.sdc`` was read in the functional and the shift mode
on the P3 database. ``check_setup -verbose`` printed nothing in either mode,
and the worst setup slack was +0.11 ns in functional mode and +23.16 ns in
shift. ``signoff --early`` was not run on these databases. Hold stays
negative before the tree, as expected with ideal clocks, and is repaired in
part-07. The area of P1 was not recorded.
