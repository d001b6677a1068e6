======================================
Run part-05: Placement Fences (Failed)
======================================

1 Runs
======

P6 to P9 tried to remove the 1,496 overflows that P5 left over the SRAM stack
(part-04) with placement regions alone, on the scripts and RTL of P5. None of
them gave a usable result. Every fence was removed again, and P10 and P11
reran the P5 scripts, which were then committed as 78ad7e6, with the same
figures as P5.

2 Attempts
==========

P6 held the readout cone in the column with an inclusive region. The cone,
traced back from the ``rd_data`` ports, holds 65 registers and 579 gates.
Detailed placement failed its region check:

::

    [WARNING DPL-0008] Region placement check failed (19).
    [ERROR DPL-0033] detailed placement checks failed.

The region's west edge lay at 799.70 um, off the 0.48 um site grid, and the
legalizer put 19 cells at 799.68 um, just outside it. P7 snapped the region
to sites and rows and placed, but all 256 read bits then ran to the column.
The wirelength rose to 820,418 um and the overflow to 1,990.

P8 added a fence for the banks and lanes of each band:

::

    [INFO GPL-0017] Fixed instances area:       629442.576 um^2
    [INFO GPL-0019] Utilization:                   317.536 %
    [ERROR GPL-0301] Utilization 317.536 % exceeds 100%.

The global placer treats every region as a fence for all other cells, so the
1,621 cells outside the groups had only the column left. P9 fenced only the
lanes, over the west half of each band. Detailed placement then failed on 134
cells, among them the tie cells of banks 0 and 3 (``u_macro_NNN``) beside the
SRAM pins:

::

    [INFO DPL-0034] Detailed placement failed on the following 134 instances:
    [INFO DPL-0035]  banks\[0\].u_bank/u_sram/u_macro_97
    [ERROR DPL-0036] Detailed placement failed.

3 Figures
=========

The attempts compare with P5 as follows.

=====  ================================  ==============  ==========  ===============
Run    Regions                           Stage reached   Overflow    Wirelength (um)
=====  ================================  ==============  ==========  ===============
P5     none                              placement       1,496       523,620
P6     readout cone in the column        DPL-0033        \-          \-
P7     as P6, on the site grid           placement       1,990       820,418
P8     P7 and both bands                 GPL-0301        \-          \-
P9     lanes, west half of each band     DPL-0036        \-          \-
P11    none                              placement       1,496       523,620
=====  ================================  ==============  ==========  ===============

P7 gave a worst setup slack of +0.326 ns and a hold slack of -0.476 ns, close
to those of P5.

4 Failed and not checked
========================

The series failed. The 1,496 overflows over the stack remained open after
P11. In P7, lanes 6 and 7 and 116 cells of bank 1 sat in the wrong band, and
the readout OR gates of band A sat above those of band B. Two ways were left:

- fences that cover every group (band A, band B and the column), with the
  controller and the glue logic sized in
- a readout stage per band in the RTL

Part-06 took the second way, together with a region for band A. The timing
of P6, P8 and P9 was not read, because they stopped before the placed
database.
