=============================
Run part-04: SRAM Stack Order
=============================

1 Runs
======

P3 met setup on the 904.32 x 725.76 um die, but a trial global route of its
placed database left 4,745 overflows, almost all of them on the vertical
layers:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           48187         22287           46.25%             0 /  4 / 1409
    Metal4           48723         13608           27.93%             0 /  7 / 3317
    Total           208848         83473           39.97%             2 / 12 / 4745
    [INFO GRT-0018] Total wirelength: 750564 um

Of these, 4,216 were vertical and lay over SRAM1 and SRAM2 (x below 700 um),
where the SRAMs leave no Metal2 or Metal4 track. Outside the column, 321 nets
had pins in both bands. They were the write data of banks 2 and 3 (114
nets), the read data of banks 2 and 3 on its way to the lanes, and the
readout.

2 Cause and fix
===============

``rtl/vct_part.v`` pairs the banks by ``POSITION = bank % BANKS_PER_SLOT``,
so lanes 0 to 3 serve banks 0 and 2 and lanes 4 to 7 serve banks 1 and 3.
With bank b at stack position b, every lane group served both bands. P4
widened the column to 150 um (die 954.72 x 687.96 um) to test whether the
column was too narrow. The overflow rose to 5,021 and the wirelength to
871,279 um, so the column width was not the cause.

P5 stacks the banks in the order 0, 2, 1, 3 from north to south
(``::stack_banks`` in ``flow/vct_part/setup.tcl``). Band A then holds banks 0
and 2 with lanes 0 to 3, and band B holds banks 1 and 3 with lanes 4 to 7.
The trial route of P5 reports the following:

::

    Metal2           48187         18147           37.66%             0 /  1 / 51
    Metal4           48723          8582           17.61%             0 /  1 / 1445
    Total           208848         57203           27.39%             0 /  2 / 1496
    [INFO GRT-0018] Total wirelength: 523620 um

The remaining 1,445 overflows on Metal4 lie over SRAM1 and SRAM2 at x 0 to
300 um and near 700 um. Their nets belong to the readout AND-OR
(``readout_word``). One example is ``_0827_``, from ``_1368_`` (nand2,
y 517.9 um) to ``_1370_`` (nand2, y 192.8 um) at x 96.5 um, because the
placer stacks the OR gates under the SRAM pins of both bands. This is taken
up in part-05.

3 Figures
=========

The three stack arrangements compare as follows.

======================  ===============  ===============  ===============
Item                    P3               P4               P5
======================  ===============  ===============  ===============
stack order             0 1 2 3          0 1 2 3          0 2 1 3
die (um)                904.32 x 725.76  954.72 x 687.96  904.32 x 725.76
overflow                4,745            5,021            1,496
Metal2 overflow         1,409            1,364            51
Metal3 overflow         13               615              0
Metal4 overflow         3,317            2,795            1,445
wirelength (um)         750,564          871,279          523,620
repair buffers          665              \-               537
WNS, slow (ns)          +0.111           +0.095           +0.313
hold (ns)               -0.648           -0.622           -0.478
cells (no SRAM)         5,706            \-               5,578
area (um2)              102,189          \-               100,295
utilization             47.0%            \-               46.2%
======================  ===============  ===============  ===============

The worst setup path of P5 runs from the ``scan_en`` input, with its 1.77 ns
budget, through a tree of eight ``sg13g2_buf_1`` to the scan enables of the
979 registers.

4 Checks and what was not checked
=================================

``scripts/check_floorplan.tcl`` passed every item on P3 and P5. It was also
run on a damaged copy of the placed database, with SRAM1 turned to R0 and
unfixed, ``rd_data[0]`` moved to the north edge and one scan input
disconnected, and it exited with status 1:

::

    FAIL  sram1 orientation      R0, plan MX
    FAIL  sram1 fixed            PLACED
    FAIL  keep-outs              2520 cells within 10.0 um of an SRAM _0926_ _0929_ _0930_ _0931_ _0932_
    FAIL  pin side               128 signal pins, 1 off the south edge between x 799.7 and 899.5 {rd_data[0]}
    FAIL  chain scan_out         799 of 979 registers from scan_in, ends at none 0 scan sinks
    check_floorplan: 5 failed on build/flow/scratch/bad_3_place.odb

Two faults of the chain check were found and fixed before these runs. It
stopped at the first repair buffer (496 of 979 registers) and later at the
functional output ports (120 of 979).

The overflow comes from a trial global route only, because the flow stops at
placement. The cells and area of P4 were not recorded.
