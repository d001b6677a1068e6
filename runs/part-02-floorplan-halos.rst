=====================================
Run part-02: Floorplan and SRAM Halos
=====================================

1 Run
=====

F1 was the first floorplan of the partition, on the 904.32 x 703.08 um die
derived in part-01. ``flow/vct_part/floorplan.tcl`` placed and fixed the four
SRAMs in their stack, and the 10 um halos were drawn as hard placement
blockages over each macro. The floorplan stage stopped in its macro placement
step:

::

    [INFO MPL-0062] Found fixed macro banks\[0\].u_bank/u_sram/u_macro.
    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

2 Cause and fix
===============

ORFS runs its macro placer even when every macro is fixed. The placer
subtracts the blockages and the macros from the core area, so each SRAM was
counted twice and the area left for the standard cells came out negative.

The halos are now made by cutting the rows with ``cut_rows -halo_width_x
-halo_width_y`` in ``flow/common/rows.tcl``, which the flow runs as its
``TAPCELL_TCL``. No blockage remains. The second attempt failed in exactly
the same way, because ORFS does not rebuild ``2_1_floorplan.odb`` when only a
hook script has changed. ``mk/flow.mk`` now runs ``clean_floorplan`` and
``clean_place`` ahead of each stage. The next run skipped the macro placer:

::

    [INFO MPL-0017] No unfixed macros.
    [INFO MPL-0013] Skipping macro placement.

3 Figures
=========

The halo methods before and after the fix compare as follows.

==================  ===============================  ========================
Item                F1                               P1
==================  ===============================  ========================
halos               placement blockages, 10 um       cut rows, 10 um
macro placer        MPL-0065, stage failed           skipped (MPL-0013)
stage reached       floorplan                        placement
==================  ===============================  ========================

4 Not checked
=============

The second failure came from a stale database and not from the fix, and
only the clean targets in ``mk/flow.mk`` keep a stage from reusing a database
older than its hook scripts. The keep-outs were measured later by
``scripts/check_floorplan.tcl`` on the placed databases (part-04 and part-06).
