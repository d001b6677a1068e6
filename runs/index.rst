================
Picotee-VCT Runs
================

The file ``signoff.csv`` beside this table holds the figures that the
sign-off command's ``record`` check compares each run with. Its rows are
written by ``scripts/record_rows.py`` from the report of a whole run of
the configuration.

1 Partition vct_part
====================

The runs of the partition ``vct_part`` are listed in the table below, each
with a link to the record of the series that it belongs to. All of them use
the ORFS flow driven by ``mk/flow.mk``, with four threads up to P19 and eight
from C18 on. Timing before the clock tree is with ideal clocks and
placement parasitics at the slow corner, read in a separate OpenROAD session.
That session reads the flow's SDC in functional mode with 5% OCV and the
specified uncertainty, and after the tree it propagates the clocks. Hold is
the worst hold slack over the slow and fast corners. Figures marked (f) come
from the flow's own report after setup repair instead. Up to P19, overflow
is from a trial global route on Metal2 to Metal5 of the placed database,
because the flow then stopped at placement, and from R1 on it is that of the
flow's own global route. After detailed routing, timing is read on the
nominal extraction by the ECO session before it changes anything, and the
DRC count is the detailed router's. For an ECO run, (f) marks the ECO
session's own reading at its end, on the parasitics of the wires before the
change. A sign-off run (SO) gives the figures of the sign-off command, and
its DRC count is that of the command's DRC check. Area is the standard-cell
area without the four SRAMs, and a dash marks a figure that was not measured
at that stage. A state
given as "before" a commit is the working tree from which that commit was
made.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 12 8 8 8 8 6 9 13

   * - Run
     - Level
     - Commit or state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2 standard cells)
     - Record
   * - S1
     - vct_part
     - RTL before 8f00906
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 76,985
     - `part-01 <part-01-first-synthesis.rst>`__
   * - S2
     - vct_part
     - 17dc7a6
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 80,469
     - `part-01 <part-01-first-synthesis.rst>`__
   * - S3
     - vct_part
     - 17dc7a6 with ``LANES`` = 4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 70,566
     - `part-01 <part-01-first-synthesis.rst>`__
   * - F1
     - vct_part
     - before 78ad7e6
     - floorplan (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-02 <part-02-floorplan-halos.rst>`__
   * - P1
     - vct_part
     - before 78ad7e6
     - placement
     - -3.365
     - -188.02
     - -0.650
     - \-
     - \-
     - \-
     - `part-03 <part-03-load-units.rst>`__
   * - P2
     - vct_part
     - before 78ad7e6
     - placement
     - +0.014
     - 0
     - -0.643
     - \-
     - \-
     - 102,670
     - `part-03 <part-03-load-units.rst>`__
   * - P3
     - vct_part
     - before 78ad7e6
     - placement
     - +0.111
     - 0
     - -0.648
     - 4,745
     - \-
     - 102,189
     - `part-03 <part-03-load-units.rst>`__,
       `part-04 <part-04-stack-order.rst>`__
   * - P4
     - vct_part
     - before 78ad7e6
     - placement
     - +0.095
     - 0
     - -0.622
     - 5,021
     - \-
     - \-
     - `part-04 <part-04-stack-order.rst>`__
   * - P5
     - vct_part
     - before 78ad7e6
     - placement
     - +0.313
     - 0
     - -0.478
     - 1,496
     - \-
     - 100,295
     - `part-04 <part-04-stack-order.rst>`__
   * - P6
     - vct_part
     - before 78ad7e6
     - detailed placement (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-05 <part-05-band-fences.rst>`__
   * - P7
     - vct_part
     - before 78ad7e6
     - placement
     - +0.326
     - 0
     - -0.476
     - 1,990
     - \-
     - \-
     - `part-05 <part-05-band-fences.rst>`__
   * - P8
     - vct_part
     - before 78ad7e6
     - global placement (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-05 <part-05-band-fences.rst>`__
   * - P9
     - vct_part
     - before 78ad7e6
     - detailed placement (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-05 <part-05-band-fences.rst>`__
   * - P10, P11
     - vct_part
     - 78ad7e6
     - placement
     - +0.313
     - 0
     - -0.478
     - 1,496
     - \-
     - 100,295
     - `part-05 <part-05-band-fences.rst>`__
   * - P12
     - vct_part
     - before 17dc7a6
     - placement
     - \-
     - \-
     - \-
     - 646
     - \-
     - \-
     - `part-06 <part-06-band-rtl.rst>`__
   * - P13
     - vct_part
     - before 17dc7a6
     - placement
     - +0.21 (f)
     - 0 (f)
     - \-
     - 816
     - \-
     - \-
     - `part-06 <part-06-band-rtl.rst>`__
   * - P14
     - vct_part
     - before 17dc7a6
     - global placement (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-06 <part-06-band-rtl.rst>`__
   * - P15
     - vct_part
     - before 17dc7a6
     - placement
     - +0.29 (f)
     - 0 (f)
     - \-
     - 1,995
     - \-
     - \-
     - `part-06 <part-06-band-rtl.rst>`__
   * - P16a
     - vct_part
     - before 17dc7a6
     - global placement (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-06 <part-06-band-rtl.rst>`__
   * - P16
     - vct_part
     - before 17dc7a6
     - placement
     - +0.283
     - 0
     - -0.479
     - 0
     - \-
     - 102,916
     - `part-06 <part-06-band-rtl.rst>`__
   * - P17
     - vct_part
     - 17dc7a6
     - placement
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `part-06 <part-06-band-rtl.rst>`__
   * - C11
     - vct_part
     - 78ad7e6
     - clock tree
     - -0.011
     - -0.011
     - +0.040
     - \-
     - \-
     - \-
     - `part-07 <part-07-first-tree.rst>`__
   * - C16
     - vct_part
     - before 17dc7a6
     - clock tree
     - +0.061
     - 0
     - +0.051
     - \-
     - \-
     - 120,866
     - `part-07 <part-07-first-tree.rst>`__
   * - P18
     - vct_part
     - before 8dfac36
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 102,916
     - `part-08 <part-08-supply-check.rst>`__
   * - P19
     - vct_part
     - before 8dfac36
     - placement
     - +0.16 (f)
     - \-
     - \-
     - \-
     - \-
     - 102,916
     - `part-08 <part-08-supply-check.rst>`__
   * - C18
     - vct_part
     - before 00bf37a
     - clock tree
     - +0.020
     - 0
     - +0.051
     - \-
     - \-
     - \-
     - `part-09 <part-09-tree.rst>`__
   * - R1
     - vct_part
     - before 00bf37a
     - detailed route
     - -0.591
     - -6.33
     - -0.085
     - 0
     - 0
     - \-
     - `part-10 <part-10-route.rst>`__
   * - E1
     - vct_part
     - before 00bf37a
     - ECO (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-11 <part-11-eco-signoff.rst>`__
   * - E2
     - vct_part
     - before 00bf37a
     - ECO
     - -0.532 (f)
     - -1.18 (f)
     - +0.051 (f)
     - \-
     - 0
     - \-
     - `part-11 <part-11-eco-signoff.rst>`__
   * - C19, R2
     - vct_part
     - before 00bf37a
     - detailed route
     - -0.347
     - -0.35
     - +0.051
     - 0
     - 0
     - 128,701
     - `part-09 <part-09-tree.rst>`__,
       `part-10 <part-10-route.rst>`__
   * - E3
     - vct_part
     - before 00bf37a
     - GDS
     - +0.096 (f)
     - 0 (f)
     - +0.051 (f)
     - \-
     - 0
     - \-
     - `part-11 <part-11-eco-signoff.rst>`__
   * - SO1
     - vct_part
     - before 00bf37a
     - sign-off (not completed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-11 <part-11-eco-signoff.rst>`__
   * - E4
     - vct_part
     - before 00bf37a
     - ECO (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `part-10 <part-10-route.rst>`__,
       `part-11 <part-11-eco-signoff.rst>`__
   * - E5
     - vct_part
     - before 00bf37a
     - GDS
     - +0.096 (f)
     - 0 (f)
     - +0.051 (f)
     - \-
     - 0
     - \-
     - `part-11 <part-11-eco-signoff.rst>`__
   * - SO2
     - vct_part
     - before 00bf37a
     - sign-off (failed)
     - -0.2985
     - -0.645
     - +0.044
     - \-
     - 0
     - 128,770
     - `part-11 <part-11-eco-signoff.rst>`__
   * - E6
     - vct_part
     - before 00bf37a
     - ECO
     - +0.096 (f)
     - 0 (f)
     - +0.051 (f)
     - \-
     - 0
     - \-
     - `part-11 <part-11-eco-signoff.rst>`__
   * - C20, R3
     - vct_part
     - before 00bf37a
     - detailed route
     - -0.376
     - -0.47
     - +0.062
     - 0
     - 0
     - 131,001
     - `part-09 <part-09-tree.rst>`__,
       `part-10 <part-10-route.rst>`__
   * - E7
     - vct_part
     - before 00bf37a
     - GDS
     - +0.407 (f)
     - 0 (f)
     - +0.062 (f)
     - \-
     - 0
     - \-
     - `part-11 <part-11-eco-signoff.rst>`__
   * - E8
     - vct_part
     - before 00bf37a
     - GDS
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `part-11 <part-11-eco-signoff.rst>`__
   * - SO3
     - vct_part
     - before 00bf37a
     - sign-off (failed on record)
     - +0.1175
     - 0
     - +0.0586
     - \-
     - 0
     - 131,100
     - `part-11 <part-11-eco-signoff.rst>`__
   * - SO4
     - vct_part
     - before 00bf37a
     - sign-off (open on record)
     - +0.1175
     - 0
     - +0.0586
     - \-
     - 0
     - 131,100
     - `part-11 <part-11-eco-signoff.rst>`__
   * - SO7
     - vct_part
     - 72b594f
     - sign-off (SIGNOFF PASS)
     - +0.1175
     - 0
     - +0.0586
     - \-
     - 0
     - 131,100
     - `part-11 <part-11-eco-signoff.rst>`__, `top-07 <top-07-flat-srams.rst>`__
   * - P20
     - vct_part
     - before 9acf043
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 103,040
     - `part-12 <part-12-target-outline.rst>`__
   * - SO8
     - vct_part
     - before 9acf043
     - sign-off (SIGNOFF FAIL)
     - -0.0299
     - -0.030
     - +0.0176
     - \-
     - 0
     - 130,830
     - `part-12 <part-12-target-outline.rst>`__
   * - SO9
     - vct_part
     - 9acf043
     - sign-off (SIGNOFF PASS, recording)
     - +0.3017
     - 0
     - +0.0739
     - \-
     - 0
     - 129,427
     - `part-12 <part-12-target-outline.rst>`__
   * - SO10
     - vct_part
     - 5b21ef8
     - clean checkout, sign-off (SIGNOFF PASS)
     - +0.3017
     - 0
     - +0.0739
     - \-
     - 0
     - 129,427
     - `part-12 <part-12-target-outline.rst>`__
   * - SO11
     - vct_part
     - 3ad92f7 (clean clone, M1)
     - sign-off (SIGNOFF PASS)
     - +0.3017
     - 0
     - +0.0739
     - \-
     - 0
     - 129,427
     - `release-10 <release-10.rst>`__
   * - SO12
     - vct_part
     - 8be125f (clean clone, M2)
     - sign-off in ``make signoff`` (SIGNOFF PASS)
     - +0.3017
     - 0
     - +0.0739
     - \-
     - 0
     - 129,427
     - `release-10 <release-10.rst>`__
   * - SO13
     - vct_part
     - 8be125f (clean clone, M2)
     - release run (SIGNOFF FAIL, faults only)
     - +0.3017
     - 0
     - +0.0739
     - \-
     - 0
     - 129,427
     - `release-10 <release-10.rst>`__
   * - SO14
     - vct_part
     - 2c44d58 (clean clone, M2)
     - release run (SIGNOFF PASS, 2 of 2 faults caught)
     - +0.3017
     - 0
     - +0.0739
     - \-
     - 0
     - 129,427
     - `release-10 <release-10.rst>`__
   * - PE1
     - vct_part
     - before 9808b0b, on M2
     - ECO: 58 input diodes pushed 130 um or more away and taken out, 55 spares
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - \-
     - `eco-11 <eco-11.rst>`__
   * - SO15
     - vct_part
     - before 9808b0b, on PE1
     - sign-off, stopped after DRC (frozen: unused FILLER_* exception; DRC NW.b 4, pSD.k 1 at gaps in the fill)
     - \-
     - \-
     - \-
     - \-
     - 5
     - \-
     - `eco-11 <eco-11.rst>`__
   * - PE2
     - vct_part
     - before 9808b0b, on M2
     - ECO: 55 spares with their ties, 110 cells, 134 nets rerouted
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - 131,080
     - `eco-11 <eco-11.rst>`__
   * - SO16
     - vct_part
     - before 9808b0b, on PE2
     - sign-off (SIGNOFF FAIL: goals, 134 nets rerouted against 55; record)
     - +0.2928
     - 0
     - +0.0740
     - \-
     - 0
     - 131,080
     - `eco-11 <eco-11.rst>`__
   * - SO17
     - vct_part
     - before 9808b0b, on PE2
     - sign-off with ``--record`` (SIGNOFF PASS, 30 checks)
     - +0.2928
     - 0
     - +0.0740
     - \-
     - 0
     - 131,080
     - `eco-11 <eco-11.rst>`__
   * - SO18
     - vct_part
     - 9808b0b, on PE2
     - release run (SIGNOFF PASS, 32 checks, 2 of 2 faults caught)
     - +0.2928
     - 0
     - +0.0740
     - \-
     - 0
     - 131,080
     - `eco-11 <eco-11.rst>`__
   * - SO19
     - vct_part
     - e1bed3d (clean clone, M3)
     - release 1.0 sign-off in ``make signoff`` (SIGNOFF PASS)
     - +0.3017
     - 0
     - +0.0739
     - \-
     - 0
     - 129,427
     - `eco-11 <eco-11.rst>`__
   * - SO20
     - vct_part
     - e1bed3d (clean clone, M3)
     - ECO sign-off in ``make signoff`` (SIGNOFF PASS, 31 checks)
     - +0.2927
     - 0
     - +0.0740
     - \-
     - 0
     - 131,078
     - `eco-11 <eco-11.rst>`__
   * - SO21
     - vct_part
     - a80e442, on M3's build
     - ECO release run (SIGNOFF PASS, 32 checks, 2 of 2 faults caught)
     - +0.2927
     - 0
     - +0.0740
     - \-
     - 0
     - 131,078
     - `eco-11 <eco-11.rst>`__
   * - SO22
     - vct_part
     - a80e442 (clean clone, M4)
     - release 1.0 sign-off in ``make signoff`` (SIGNOFF PASS)
     - +0.3017
     - 0
     - +0.0739
     - \-
     - 0
     - 129,427
     - `eco-11 <eco-11.rst>`__
   * - SO23
     - vct_part
     - a80e442 (clean clone, M4)
     - ECO sign-off in ``make signoff`` (SIGNOFF PASS, 31 checks)
     - +0.2927
     - 0
     - +0.0740
     - \-
     - 0
     - 131,078
     - `eco-11 <eco-11.rst>`__
   * - PW1
     - vct_part
     - before the release 1.2 commit
     - GDS; spares unconnected to supply, gated branches 0.72 ns apart flat
     - +0.032 (f)
     - 0
     - -0.019 (f)
     - 0
     - 0
     - \-
     - `power-12 <power-12.rst>`__
   * - PW2
     - vct_part
     - before the release 1.2 commit
     - GDS without the branch balance
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - `power-12 <power-12.rst>`__
   * - SO24
     - vct_part
     - PW2
     - sign-off (FAIL: setup, record)
     - -0.1544
     - -0.240
     - +0.0836
     - \-
     - 0
     - 122,657
     - `power-12 <power-12.rst>`__
   * - PW3
     - vct_part
     - before the release 1.2 commit
     - GDS with the branch balance
     - +0.093 (f)
     - 0
     - +0.037 (f)
     - 0
     - 0
     - \-
     - `power-12 <power-12.rst>`__
   * - SO25
     - vct_part
     - PW3
     - sign-off (FAIL: record only, against release 1.0)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `power-12 <power-12.rst>`__
   * - SO26
     - vct_part
     - PW3
     - sign-off with the new record rows (SIGNOFF PASS, 30 checks)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `power-12 <power-12.rst>`__
   * - SO27
     - vct_part
     - PW3 at 8e219cf
     - release run (SIGNOFF PASS, 31 checks, faults 2 of 2)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `power-12 <power-12.rst>`__
   * - SO28
     - vct_part
     - 8e219cf (clean clone, M5)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 30 checks); layout byte for byte PW3
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `power-12 <power-12.rst>`__
   * - SO29
     - vct_part
     - 9eb530b (clean clone, M6)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 30 passed checks)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `power-12 <power-12.rst>`__
   * - SO37
     - vct_part
     - release 1.2's PW3 database at 6a22eaa
     - sign-off on release 1.4's sources (SIGNOFF PASS, 30 checks)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-14 <release-14.rst>`__
   * - SO39
     - vct_part
     - PW3 at 6744be8
     - release run on release 1.4's sources (SIGNOFF PASS, 30 checks, faults 2 of 2)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-14 <release-14.rst>`__
   * - SO41
     - vct_part
     - 6744be8 (clean clone, M8)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 30 checks); layout byte for byte PW3
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-14 <release-14.rst>`__
   * - SO44
     - vct_part
     - b978e0f (clean clone, M9)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 30 checks); layout byte for byte PW3
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-14 <release-14.rst>`__
   * - SO46
     - vct_part
     - PW3 (M9's build) at 50f536c
     - release run (SIGNOFF PASS, 31 checks, faults 2 of 2)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-14 <release-14.rst>`__
   * - SO48
     - vct_part
     - PW3 (rebuilt) at dd2481d
     - sign-off on release 1.5's sources (SIGNOFF PASS, 29 checks; lock not applicable in a working copy)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-15 <release-15.rst>`__
   * - SO50
     - vct_part
     - e48c74c (clean clone, M10)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 30 checks); layout byte for byte PW3
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-15 <release-15.rst>`__
   * - SO52
     - vct_part
     - PW3 (M10's build) at f767aca
     - release run (SIGNOFF PASS, 31 checks, faults 2 of 2)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-15 <release-15.rst>`__
   * - SO55
     - vct_part
     - PW3 (TG6's build) at eaa12df
     - release run (SIGNOFF FAIL on faults alone, 1 of 2: the EM fault's clean run found no supply currents, since no sign-off run of the level had filled the build folder before)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-15 <release-15.rst>`__
   * - SO57
     - vct_part
     - PW3 (TG6's build) at eb926bf
     - release run after ``make em-part`` (SIGNOFF PASS, 31 checks, faults 2 of 2)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-15 <release-15.rst>`__
   * - SO59
     - vct_part
     - eb926bf (clean clone, M11)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 30 checks); layout byte for byte PW3
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `release-15 <release-15.rst>`__

2 Top level
===========

The runs of the top ``vct`` are listed in the table below. Up to G3 they use
the same flow with four threads, and from P10 on with eight, and the partition enters from synthesis on as its
abstract, a LEF and one Liberty view per corner written from the partition's
placed database. Timing is read in a separate OpenROAD session, one corner per
session, with placement parasitics, the SDC in functional mode, 5% OCV, the
specified uncertainty and ideal clocks. WNS is that of ``core_clk`` at the
slow corner, and TNS covers every functional path, the transmit window and
the reset to ``u_part0`` included. Hold is the worst hold slack before the
tree, at the slow corner, and (f) marks a figure from the flow's own repair
log. No trial global route was run on the top, so no overflow is given. Area
is the standard-cell area without the partitions and the two 256x32 SRAMs,
from the synthesis statistics or from the placed database.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 12 8 8 8 8 6 9 13

   * - Run
     - Level
     - Commit or state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2 standard cells)
     - Record
   * - T1
     - vct
     - RTL before 3b654ce
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 305,000
     - `top-01 <top-01-synthesis.rst>`__
   * - T2
     - vct
     - before 35447c3
     - synthesis (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-01 <top-01-synthesis.rst>`__
   * - T3
     - vct
     - before 35447c3
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 305,800
     - `top-01 <top-01-synthesis.rst>`__
   * - F1 to F3
     - vct
     - before 35447c3
     - floorplan (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-02 <top-02-floorplan.rst>`__
   * - P1
     - vct
     - before 35447c3
     - placement repair (stopped)
     - -8.04 (f)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-03 <top-03-placement.rst>`__
   * - P2
     - vct
     - before 35447c3
     - placement repair (stopped)
     - -8.04 (f)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-03 <top-03-placement.rst>`__
   * - P3
     - vct
     - before 35447c3
     - placement
     - -0.391
     - -11.56
     - -0.38
     - \-
     - \-
     - 375,196
     - `top-03 <top-03-placement.rst>`__,
       `top-04 <top-04-supply-pins.rst>`__
   * - P4
     - vct
     - before 35447c3
     - placement
     - +0.01
     - -6.34
     - -0.36
     - \-
     - \-
     - \-
     - `top-03 <top-03-placement.rst>`__,
       `top-05 <top-05-transmit-window.rst>`__
   * - P5
     - vct
     - before 35447c3
     - placement
     - -0.02
     - \-
     - -0.38
     - \-
     - \-
     - \-
     - `top-04 <top-04-supply-pins.rst>`__,
       `top-05 <top-05-transmit-window.rst>`__
   * - P6
     - vct
     - 35447c3
     - placement
     - +0.01
     - -6.34
     - -0.36
     - \-
     - \-
     - 375,757
     - `top-03 <top-03-placement.rst>`__,
       `top-04 <top-04-supply-pins.rst>`__,
       `top-05 <top-05-transmit-window.rst>`__
   * - C5
     - vct
     - before the tree commit
     - clock tree
     - -0.12
     - -0.17
     - +0.16 / -0.00
     - \-
     - \-
     - \-
     - `top-06 <top-06-tree-and-route.rst>`__
   * - G1
     - vct
     - before the tree commit
     - global route, stopped
     - \-
     - \-
     - \-
     - 12,779
     - \-
     - \-
     - `top-06 <top-06-tree-and-route.rst>`__
   * - C8
     - vct
     - before the tree commit
     - clock tree
     - 0.00
     - 0.00
     - +0.19 / +0.09
     - \-
     - \-
     - \-
     - `top-06 <top-06-tree-and-route.rst>`__
   * - G2
     - vct
     - before the tree commit
     - global route, failed
     - \-
     - \-
     - \-
     - 11,119
     - \-
     - \-
     - `top-06 <top-06-tree-and-route.rst>`__
   * - C9
     - vct
     - before the tree commit
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-06 <top-06-tree-and-route.rst>`__
   * - G3
     - vct
     - before the tree commit
     - global route, stopped
     - \-
     - \-
     - \-
     - 13,841
     - \-
     - \-
     - `top-06 <top-06-tree-and-route.rst>`__
   * - P10
     - vct
     - before 41e6a93
     - routed and finished
     - -0.31
     - -4.19
     - -0.05 / -0.03
     - 0
     - 0
     - \-
     - `top-07 <top-07-flat-srams.rst>`__
   * - SO1
     - vct
     - before 41e6a93
     - sign-off (stopped in DRC)
     - -0.817
     - \-
     - -0.055
     - \-
     - 4 (partial)
     - \-
     - `top-07 <top-07-flat-srams.rst>`__
   * - P11
     - vct
     - before f42c2f6
     - routed, ECO E1
     - -0.203
     - \-
     - +0.02
     - 0
     - 0
     - \-
     - `top-07 <top-07-flat-srams.rst>`__
   * - SO2
     - vct
     - before f42c2f6
     - sign-off without DRC
     - -0.666
     - \-
     - +0.022
     - \-
     - \-
     - \-
     - `top-07 <top-07-flat-srams.rst>`__
   * - P12
     - vct
     - before 0109501
     - routed
     - +0.310
     - 0
     - -0.074
     - 0
     - 0
     - \-
     - `top-07 <top-07-flat-srams.rst>`__
   * - E2
     - vct
     - before 0109501
     - ECO, finished
     - +0.031 (flat)
     - 0
     - \-
     - \-
     - 0
     - \-
     - `top-07 <top-07-flat-srams.rst>`__
   * - E3
     - vct
     - 0109501
     - ECO, finished
     - +0.031 (flat)
     - 0
     - +0.096 (flat)
     - \-
     - 0
     - 471,247
     - `top-07 <top-07-flat-srams.rst>`__
   * - SO3
     - vct
     - 0109501
     - sign-off (stopped in DRC)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-07 <top-07-flat-srams.rst>`__
   * - E4
     - vct
     - 14de9ff
     - ECO, finished
     - +0.031 (flat)
     - 0
     - +0.096 (flat)
     - \-
     - 0
     - 471,214
     - `top-07 <top-07-flat-srams.rst>`__
   * - SO4
     - vct
     - 14de9ff
     - sign-off (SIGNOFF PASS)
     - +0.0232
     - 0
     - +0.0360
     - \-
     - 0
     - 471,214
     - `top-07 <top-07-flat-srams.rst>`__
   * - P13
     - vct
     - before 4e81ce8
     - placement (DPL-0036)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-08 <top-08-target-outline.rst>`__
   * - P17
     - vct
     - before 4e81ce8
     - placement, 49.8%
     - \-
     - \-
     - \-
     - \-
     - \-
     - 416,695
     - `top-08 <top-08-target-outline.rst>`__
   * - P21
     - vct
     - before 4e81ce8
     - placement, 50.2%
     - -0.54 (f)
     - \-
     - \-
     - \-
     - \-
     - 420,529
     - `top-08 <top-08-target-outline.rst>`__
   * - C10
     - vct
     - before 4e81ce8
     - tree
     - -0.27 (f)
     - \-
     - +0.10 (f)
     - \-
     - \-
     - \-
     - `top-08 <top-08-target-outline.rst>`__
   * - C11
     - vct
     - before 4e81ce8
     - global route stopped
     - +0.30 (f)
     - \-
     - +0.10 (f)
     - overflow
     - \-
     - \-
     - `top-08 <top-08-target-outline.rst>`__
   * - C13
     - vct
     - 4e81ce8
     - tree
     - +0.24 (f)
     - 0
     - +0.10 (f)
     - \-
     - \-
     - 406,084
     - `top-08 <top-08-target-outline.rst>`__
   * - R4
     - vct
     - 4e81ce8
     - routed
     - -0.005
     - -0.005
     - +0.036
     - 0
     - 0
     - \-
     - `top-08 <top-08-target-outline.rst>`__
   * - E6
     - vct
     - ba72625
     - ECO, finished
     - +0.048 (flat)
     - 0
     - +0.135 (flat)
     - \-
     - 0
     - 477,231
     - `top-08 <top-08-target-outline.rst>`__
   * - SO5
     - vct
     - ba72625
     - sign-off (stopped in DRC, slack failed)
     - \-
     - \-
     - -0.089 (removal)
     - \-
     - \-
     - 477,231
     - `top-08 <top-08-target-outline.rst>`__
   * - E7
     - vct
     - dab79e6
     - ECO, finished
     - +0.048 (flat)
     - 0
     - +0.135 (flat)
     - \-
     - 0
     - 477,247
     - `top-08 <top-08-target-outline.rst>`__
   * - SO6
     - vct
     - dab79e6
     - sign-off (SIGNOFF PASS, recording)
     - +0.0465
     - 0
     - +0.0807
     - \-
     - 0
     - 477,247
     - `top-08 <top-08-target-outline.rst>`__
   * - SO7
     - vct
     - 5b21ef8 (clean clone)
     - sign-off (SIGNOFF FAIL, rebuilt only)
     - +0.0465
     - 0
     - +0.0807
     - \-
     - 0
     - 477,247
     - `top-08 <top-08-target-outline.rst>`__
   * - SO8
     - vct
     - 8be125f (clean clone, M2)
     - sign-off in ``make signoff`` (SIGNOFF PASS)
     - +0.0465
     - 0
     - +0.0807
     - \-
     - 0
     - 477,247
     - `release-10 <release-10.rst>`__
   * - SO9
     - vct
     - 2c44d58 (clean clone, M2)
     - release run (SIGNOFF PASS, 11 of 11 faults caught)
     - +0.0465
     - 0
     - +0.0807
     - \-
     - 0
     - 477,247
     - `release-10 <release-10.rst>`__
   * - TE1
     - vct
     - before 9808b0b, on M2
     - ECO: 480 diodes at the pins of every second hardened block and beside partition loads, 143 spares; stricter deck: 2 gates (457.5, 205.1)
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - \-
     - `eco-11 <eco-11.rst>`__
   * - TE2
     - vct
     - before 9808b0b, on M2 and PE2
     - ECO: 143 spares with their ties, 8 diodes from the router's antenna repair; stricter deck: 0 markers
     - +0.048 (flat)
     - 0
     - +0.061 (flat)
     - \-
     - 0 (router)
     - 481,583
     - `eco-11 <eco-11.rst>`__
   * - SO10
     - vct
     - 9808b0b, on TE2
     - sign-off with ``--record`` (SIGNOFF FAIL: frozen, an exception that matched no change)
     - +0.0460
     - 0
     - +0.0805
     - \-
     - 0
     - 481,583
     - `eco-11 <eco-11.rst>`__
   * - SO11
     - vct
     - 2d3ed3f, on TE2
     - release run (SIGNOFF FAIL: faults 11 of 12 and record, both for want of SO10's report and rows)
     - +0.0460
     - 0
     - +0.0805
     - \-
     - 0
     - 481,583
     - `eco-11 <eco-11.rst>`__
   * - SO12
     - vct
     - e1bed3d (clean clone, M3)
     - release 1.0 sign-off in ``make signoff`` (SIGNOFF PASS)
     - +0.0465
     - 0
     - +0.0807
     - \-
     - 0
     - 477,247
     - `eco-11 <eco-11.rst>`__
   * - SO13
     - vct
     - e1bed3d (clean clone, M3)
     - ECO sign-off in ``make signoff`` (SIGNOFF FAIL: rebuilt, views of TE2)
     - +0.0463
     - 0
     - +0.0806
     - \-
     - 0
     - 481,589
     - `eco-11 <eco-11.rst>`__
   * - SO14
     - vct
     - a80e442, on M3's build
     - ECO release run (SIGNOFF PASS, 34 checks, 12 of 12 faults caught)
     - +0.0463
     - 0
     - +0.0806
     - \-
     - 0
     - 481,589
     - `eco-11 <eco-11.rst>`__
   * - SO15
     - vct
     - a80e442 (clean clone, M4)
     - release 1.0 sign-off in ``make signoff`` (SIGNOFF PASS)
     - +0.0465
     - 0
     - +0.0807
     - \-
     - 0
     - 477,247
     - `eco-11 <eco-11.rst>`__
   * - SO16
     - vct
     - a80e442 (clean clone, M4)
     - ECO sign-off in ``make signoff`` (SIGNOFF PASS, 33 checks)
     - +0.0463
     - 0
     - +0.0806
     - \-
     - 0
     - 481,589
     - `eco-11 <eco-11.rst>`__
   * - TW1
     - vct
     - before the release 1.2 commit
     - global route (failed: 2 cells over on Metal5)
     - \-
     - \-
     - \-
     - 2
     - \-
     - \-
     - `power-12 <power-12.rst>`__
   * - TW2
     - vct
     - before the release 1.2 commit
     - global route (failed: 16 cells over with a region adjustment)
     - \-
     - \-
     - \-
     - 16
     - \-
     - \-
     - `power-12 <power-12.rst>`__
   * - TW3
     - vct
     - before the release 1.2 commit
     - GDS; flat skew 0.761 ns (fail), drop buffer clock early
     - +0.030 (f)
     - 0
     - +0.044 (f)
     - 0
     - 0
     - \-
     - `power-12 <power-12.rst>`__
   * - TW4
     - vct
     - before the release 1.2 commit
     - GDS after the ECO; flat setup -0.478 ns (fail), drop buffer clock late
     - -0.478 (flat)
     - -7.005
     - \-
     - 0
     - 0
     - \-
     - `power-12 <power-12.rst>`__
   * - TW5
     - vct
     - before the release 1.2 commit
     - GDS after the ECO; flat timing passes
     - +0.029 (flat)
     - 0
     - +0.048 (flat)
     - 0
     - 0
     - \-
     - `power-12 <power-12.rst>`__
   * - SO17
     - vct
     - TW5
     - sign-off, stopped after the clock slew failed at the typical corner
     - +0.002
     - 0
     - +0.065
     - \-
     - \-
     - \-
     - `power-12 <power-12.rst>`__
   * - TW6
     - vct
     - before the release 1.2 commit
     - GDS after the ECO with the clock slew step
     - +0.029 (flat)
     - 0
     - +0.048 (flat)
     - 0
     - 0
     - \-
     - `power-12 <power-12.rst>`__
   * - SO18
     - vct
     - TW6
     - sign-off (FAIL: record only, against release 1.0); strict antenna deck fails (54 markers, 6 gates)
     - +0.0013
     - 0
     - +0.0647
     - \-
     - 0
     - 452,911
     - `power-12 <power-12.rst>`__
   * - TW7
     - vct
     - before 8e219cf
     - global route from the floorplan with the partition's LEF without input diffusion (stopped in detailed routing)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `power-12 <power-12.rst>`__
   * - TW8
     - vct
     - before 8e219cf
     - GDS with input diodes; strict antenna deck 0 markers; setup -0.014 ns on the drop buffer's read path
     - -0.014
     - -0.016
     - \-
     - 0
     - 0
     - \-
     - `power-12 <power-12.rst>`__
   * - TW9
     - vct
     - 8e219cf
     - GDS with buf_4 SRAM output buffers; flat timing passes
     - +0.0189
     - 0
     - +0.0588
     - 0
     - 0
     - 453,804
     - `power-12 <power-12.rst>`__
   * - SO19
     - vct
     - TW9 at 8e219cf
     - release run (SIGNOFF FAIL: record only, excepted endpoints 3,507 against the 3,499 of TW6); faults 11 of 11
     - +0.0189
     - 0
     - +0.0588
     - \-
     - 0
     - 453,804
     - `power-12 <power-12.rst>`__
   * - SO20
     - vct
     - TW9 at 9eb530b
     - release run with the rows of SO19 (SIGNOFF PASS, 33 checks, faults 11 of 11)
     - +0.0189
     - 0
     - +0.0588
     - \-
     - 0
     - 453,804
     - `power-12 <power-12.rst>`__
   * - SO21
     - vct
     - 9eb530b (clean clone, M6)
     - sign-off in ``make signoff`` (SIGNOFF PASS vct: 32 passed; not applicable: frozen, faults)
     - +0.0189
     - 0
     - +0.0588
     - \-
     - 0
     - 453,800
     - `power-12 <power-12.rst>`__
   * - TE3
     - vct
     - before 6b63585, on M6's build
     - release 1.3 ECO, stopped by hand in detailed routing before the plan's review; not read
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco-13 <eco-13.rst>`__
   * - TE4
     - vct
     - before 6b63585, on M6's build
     - ECO: router restores the clock rules' spacing on 180 nets; 1 antenna net left; finishing stopped (no 5_route.sdc)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `eco-13 <eco-13.rst>`__
   * - TE5
     - vct
     - before 6b63585, on M6's build
     - ECO trial, one router iteration: 466 of 472 violations are clock rule spacing
     - \-
     - \-
     - \-
     - \-
     - 472
     - \-
     - `eco-13 <eco-13.rst>`__
   * - TE6
     - vct
     - before 6b63585, on M6's build
     - ECO trial with the clock rules taken off the nets: 67 violations to 0, no antenna violation
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `eco-13 <eco-13.rst>`__
   * - TE7
     - vct
     - 6b63585, on M6's build
     - ECO to GDS: 25 nets changed by shape, 9 masks
     - \-
     - \-
     - \-
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - SE1
     - vct
     - TE7 at 6b63585
     - sign-off (SIGNOFF FAIL: goals, 7 tie cells with open outputs counted removed and 162 nets rerouted; rebuilt and record not yet written)
     - +0.0189
     - 0
     - +0.0588
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - TE8
     - vct
     - before the release 1.3 records
     - ECO with the tie nets kept: router stops on one-pin nets (DRT-0222)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco-13 <eco-13.rst>`__
   * - TE9
     - vct
     - before the release 1.3 records
     - ECO with the tie nets joined after routing: stops on a dont_touch tie (ODB-0369)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `eco-13 <eco-13.rst>`__
   * - TE10
     - vct
     - before the release 1.3 records
     - ECO to GDS with the clock rules at the kit's spacing: 96 clock nets of unchanged shape re-encoded
     - \-
     - \-
     - \-
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - TE11
     - vct
     - before the release 1.3 records
     - ECO to GDS with release 1.2's wires restored on unchanged nets: 25 nets changed by shape and by encoding
     - \-
     - \-
     - \-
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - SE2
     - vct
     - TE11 at c5c0c6b
     - sign-off (SIGNOFF FAIL: record only, rows of release 1.1's configuration of the same name); goals pass, 39 nets rerouted
     - +0.0189
     - 0
     - +0.0587
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - SE3
     - vct
     - TE11 at c5c0c6b
     - release run with the rows of SE2 (SIGNOFF PASS, 34 checks, faults 3 of 3)
     - +0.0189
     - 0
     - +0.0587
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - SO30
     - vct
     - TW9 at c5c0c6b, on M6's build
     - release 1.2's release run with the planted strict-antenna fault (SIGNOFF FAIL: faults 11 of 12, the abstract check's fault uncaught because make wrote the planted view again)
     - +0.0189
     - 0
     - +0.0588
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - SO31
     - vct
     - TW9 at c5c0c6b, hand-off written again
     - release 1.2's release run (SIGNOFF PASS, 33 checks, faults 12 of 12)
     - +0.0189
     - 0
     - +0.0588
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - SO32
     - vct_part
     - c5c0c6b (clean clone, M7)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 30 checks)
     - +0.2733
     - 0
     - +0.0800
     - \-
     - 0
     - 123,241
     - `eco-13 <eco-13.rst>`__
   * - SO33
     - vct
     - c5c0c6b (clean clone, M7)
     - release 1.2's sign-off in ``make signoff`` (SIGNOFF PASS, 32 checks)
     - +0.0189
     - 0
     - +0.0588
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - SE4
     - vct
     - c5c0c6b (clean clone, M7)
     - release 1.3's sign-off in ``make signoff`` (SIGNOFF PASS, 33 checks); layout byte for byte TE11
     - +0.0189
     - 0
     - +0.0587
     - \-
     - 0
     - 453,800
     - `eco-13 <eco-13.rst>`__
   * - TR1
     - vct
     - 60713e7
     - GDS; ungated rebuild with STATUS bit 14 in the RTL
     - -0.1715 (SO34)
     - \-
     - +0.0559 (SO34)
     - \-
     - 0
     - \-
     - `release-14 <release-14.rst>`__
   * - SO34
     - vct
     - TR1 at 60713e7
     - sign-off of timing, clocks and power only (SIGNOFF FAIL: setup on the drop buffer's read path; block 55.61 mW)
     - -0.1715
     - \-
     - +0.0559
     - \-
     - \-
     - \-
     - `release-14 <release-14.rst>`__
   * - TG1
     - vct
     - 771122d
     - GDS; 47 new clock gates
     - +0.0700 (SO35)
     - 0
     - +0.0355 (SO35)
     - \-
     - 0
     - 446,600
     - `release-14 <release-14.rst>`__
   * - SO35
     - vct
     - TG1 at 771122d
     - sign-off of timing, clocks and power only (slack, clocks and power pass; block 43.47 mW)
     - +0.0700
     - 0
     - +0.0355
     - \-
     - \-
     - 446,600
     - `release-14 <release-14.rst>`__
   * - SO36
     - vct
     - TG1 at 6a22eaa
     - sign-off (SIGNOFF FAIL: fanout 16 at two gated roots; rebuilt, levels and record not yet written); strict antenna 5 gates, clock rule 2 markers
     - +0.0700
     - 0
     - +0.0355
     - \-
     - 0
     - 446,600
     - `release-14 <release-14.rst>`__
   * - TG2
     - vct
     - 6a22eaa (tree), before the antenna fix
     - stopped in detailed routing once the partition output diodes were written
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release-14 <release-14.rst>`__
   * - TG3
     - vct
     - 6a22eaa
     - GDS; TG2's tree, diodes behind partition outputs, ECO placement of new cells only
     - +0.003 (SO38)
     - 0
     - +0.051 (SO38)
     - \-
     - 0
     - 448,400
     - `release-14 <release-14.rst>`__
   * - SO38
     - vct
     - TG3 at 6a22eaa
     - sign-off (SIGNOFF FAIL: rebuilt, views committed after 6a22eaa, and record, rows of release 1.3; 29 passed)
     - +0.003
     - 0
     - +0.051
     - \-
     - 0
     - 448,400
     - `release-14 <release-14.rst>`__
   * - SO40
     - vct
     - TG3 at 6744be8
     - release run (SIGNOFF FAIL: faults 10 of 13, the floorplan faults' clean runs failing on the open utilization and the clock rule fault's text echoed by make; 31 passed)
     - +0.0030
     - 0
     - +0.0510
     - \-
     - 0
     - 448,400
     - `release-14 <release-14.rst>`__
   * - SO42
     - vct
     - 6744be8 (clean clone, M8)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 32 checks); layout byte for byte TG3
     - +0.0030
     - 0
     - +0.0510
     - \-
     - 0
     - 448,400
     - `release-14 <release-14.rst>`__
   * - SO43
     - vct
     - TG3 at 02e6279
     - release run (SIGNOFF PASS, 32 checks, faults 13 of 13)
     - +0.0030
     - 0
     - +0.0510
     - \-
     - 0
     - 448,400
     - `release-14 <release-14.rst>`__
   * - SO45
     - vct
     - b978e0f (clean clone, M9)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 32 checks); layout byte for byte TG3
     - +0.0030
     - 0
     - +0.0510
     - \-
     - 0
     - 448,400
     - `release-14 <release-14.rst>`__
   * - SO47
     - vct
     - TG3 (M9's build) at 50f536c
     - release run (SIGNOFF PASS, 33 checks, faults 13 of 13, the clock rule's tie among them with the check on the router's taper marks)
     - +0.0030
     - 0
     - +0.0510
     - \-
     - 0
     - 448,400
     - `release-14 <release-14.rst>`__
   * - TG4
     - vct
     - 3816d56
     - GDS; release 1.5's RTL from synthesis on release 1.4's flow, 57 min on eight threads, no overflow, 0 routing violations
     - +0.110 (SO49)
     - 0
     - -0.022 (SO49, transmit hold)
     - 0
     - 0
     - \-
     - `release-15 <release-15.rst>`__
   * - TG5
     - vct
     - 12fedb9
     - GDS; TG4's placement, transmit registers and forwarded clock inverter on two sibling leaves, ECO hold margin 0.1 ns
     - +0.087 (SO51)
     - 0
     - +0.089 (SO51)
     - 0
     - 0
     - 457,664
     - `release-15 <release-15.rst>`__
   * - TG6
     - vct
     - eaa12df
     - GDS; TG5's routed database, ECO with a diode beside each gate within 5% of an antenna limit (five), 0 routing violations
     - +0.087 (SO56)
     - 0
     - +0.089 (SO56)
     - 0
     - 0
     - 457,691
     - `release-15 <release-15.rst>`__
   * - SO49
     - vct
     - TG4 at 33995ac
     - sign-off, stopped in DRC (SIGNOFF FAIL on slack: transmit window hold -0.022 ns on ``ring_tx_data[7]``)
     - +0.1100
     - 0
     - -0.0219
     - 0
     - \-
     - \-
     - `release-15 <release-15.rst>`__
   * - SO51
     - vct
     - e48c74c (clean clone, M10)
     - sign-off in ``make signoff`` (SIGNOFF FAIL on rebuilt and record alone, 30 passed: TG4's views and release 1.4's rows at that commit); layout byte for byte TG5
     - +0.0869
     - 0
     - +0.0894
     - 0
     - 0
     - 457,664
     - `release-15 <release-15.rst>`__
   * - SO53
     - vct
     - TG5 (M10's build) at f767aca
     - release run (SIGNOFF FAIL on faults alone, 11 of 13: the stricter antenna deck's clean run fails on the open gates, and make wrote the planted stale view again before the abstract check; 32 checks passed)
     - +0.0869
     - 0
     - +0.0894
     - 0
     - 0
     - 457,664
     - `release-15 <release-15.rst>`__
   * - SO54
     - vct
     - TG5 (M10's build) at f767aca
     - sign-off, stopped in its DRC at the end of the session with 28 checks passed, lock and rebuilt among them (SO53 passed DRC, levels, goals and record on the same build and commit)
     - +0.0869
     - 0
     - +0.0894
     - 0
     - 0
     - 457,664
     - `release-15 <release-15.rst>`__
   * - SO56
     - vct
     - TG6 at d6837ff
     - partial runs: bench, size, placement, routing, power, slack, constrained, exceptions, clocks, electrical (all passed); figures of the run table's rows
     - +0.0869
     - 0
     - +0.0895
     - 0
     - 0
     - 457,691
     - `release-15 <release-15.rst>`__
   * - SO58
     - vct
     - TG6 at eb926bf
     - release run into build/signoff/vct (SIGNOFF FAIL on faults alone, 11 of 13: the clean runs of the IR sum and EM faults found no report and no supply currents, since no sign-off run had filled the build before and the run had emptied its own folder; 32 checks passed, DRC, LVS, levels, goals and record among them)
     - +0.0869
     - 0
     - +0.0895
     - 0
     - 0
     - 457,691
     - `release-15 <release-15.rst>`__
   * - SO60
     - vct
     - TG6 at eb926bf
     - release run into build/release/vct after ``make em-top ir-sum`` (SIGNOFF PASS, 33 checks, faults 13 of 13)
     - +0.0869
     - 0
     - +0.0895
     - 0
     - 0
     - 457,691
     - `release-15 <release-15.rst>`__
   * - SO61
     - vct
     - eb926bf (clean clone, M11)
     - sign-off in ``make signoff`` (SIGNOFF PASS, 32 checks); layout and hand-off views byte for byte TG6
     - +0.0869
     - 0
     - +0.0895
     - 0
     - 0
     - 457,691
     - `release-15 <release-15.rst>`__

From P10 on, the partition's views come from its signed-off ``6_final``
database, one corner a session, and timing after routing is read on the
flow's nominal extraction, one corner a session, or marked (flat) where it
comes from ``scripts/flat_timing.tcl`` on both levels' netlists and SPEF.
Area is the standard-cell area of the top without fill, from the floorplan
check of the final layout.

3 Full sign-off runs
====================

Each run below is ``make signoff`` in a fresh clone of the repository with
an empty build folder: both levels from synthesis to GDS, the hand-off, the
sign-off command on each level and every own check. M3 and M4 also ran
release 1.1's ECO of both levels with its own sign-off configurations,
from M5 on it builds release 1.2, and in M7 release 1.3's change of
it. M8 and M9 build release 1.4, and M10 and M11 release 1.5. Their sign-off runs
have rows of their own in sections 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 14 24

   * - Run
     - Commit
     - Result
     - Time
     - Record
   * - M1
     - 3ad92f7
     - stopped in the top's floorplan (ORFS under make's job server);
       the partition's sign-off SO11 passed
     - 24 min
     - `release-10 <release-10.rst>`__
   * - M2
     - 8be125f
     - exit 0: SO12 and SO8 SIGNOFF PASS, every own check passes; final
       netlists and DEF byte for byte those of SO9 and E7
     - 90 min
     - `release-10 <release-10.rst>`__
   * - M3
     - e1bed3d
     - exit 2: release 1.0 rebuilt byte for byte (SO19, SO12 PASS), the ECO
       (SO20 PASS, SO13 FAIL on ``rebuilt`` alone, views of TE2); every own
       check passes
     - 88 min
     - `eco-11 <eco-11.rst>`__
   * - M4
     - a80e442
     - exit 0: SO22, SO23, SO15 and SO16 SIGNOFF PASS, every own check
       passes; the four layouts byte for byte those of M3
     - 88 min
     - `eco-11 <eco-11.rst>`__
   * - M5
     - 8e219cf
     - stopped in the top's hand-off, once SO19 showed that the top's
       record rows did not fit TW9; SO28 SIGNOFF PASS, both layouts byte
       for byte PW3 and TW9
     - 45 min to the stop
     - `power-12 <power-12.rst>`__
   * - M6
     - 9eb530b
     - exit 0: SO29 and SO21 SIGNOFF PASS, every own check passes; both layouts and the hand-off views byte for byte those of PW3 and TW9
     - 83 min
     - `power-12 <power-12.rst>`__
   * - M7
     - c5c0c6b
     - exit 0: SO32, SO33 and SE4 SIGNOFF PASS, every own check of both
       releases passes; release 1.2 byte for byte M6, the change byte for
       byte TE11
     - 120 min
     - `eco-13 <eco-13.rst>`__
   * - M8
     - 6744be8
     - exit 2: SO41 and SO42 SIGNOFF PASS; every own check passes but the top floorplan check (placed utilization 46.8%) and the top's clock rule check (2 markers); the top's final DEF and netlist and the hand-off views byte for byte those of TG3, the partition's DEF byte for byte PW3's
     - 79 min
     - `release-14 <release-14.rst>`__
   * - M9
     - b978e0f
     - exit 2: SO44 and SO45 SIGNOFF PASS; every own check passes, the clock rule check on the router's taper marks and the four-state check of every gate among them, but the top floorplan check (placed utilization 46.8%); both layouts and the hand-off views byte for byte those of M8
     - 78 min
     - `release-14 <release-14.rst>`__
   * - M10
     - e48c74c
     - exit 2: SO50 SIGNOFF PASS, SO51 SIGNOFF FAIL on rebuilt and record alone (TG4's views and release 1.4's rows at that commit); own checks pass but the top floorplan check (placed utilization 47.6%), the stricter antenna deck (two gates at 200.2 and 200.4), the clock rule check (one marker against its own net) and the reset crossing check (a stale allowance line, mended at 1fc0043); both layouts byte for byte PW3 and TG5, hand-off views equal TG5's
     - 134 min
     - `release-15 <release-15.rst>`__
   * - M11
     - eb926bf
     - exit 2: SO59 and SO61 SIGNOFF PASS; every own check passes, the stricter antenna deck and the clock rule check at both levels among them, but the top floorplan check (placed utilization 47.6%); the partition's DEF byte for byte PW3's, the top's final DEF, netlist and hand-off views byte for byte TG6's
     - 129 min
     - `release-15 <release-15.rst>`__
