============================================================
Release 1.0: ``make signoff`` from a clean checkout, release
============================================================

This record covers the first end-to-end run of ``make signoff``, the
release runs of the sign-off command at both levels (``--release``, which
plants the project's faults), the fixes that they called for, and the
kit's stricter antenna deck on the partition's GDS. Every run here started
from a fresh clone of the repository with an empty build folder (a link to
a folder of its own) and used the layouts of E7 (top) and SO9 (partition),
which it rebuilt.

1 First try (M1)
================

``make signoff`` ran in a fresh clone of commit 3ad92f7. The partition went
from synthesis to GDS and through its sign-off, SO11, in 24 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 305 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vct_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's flow, which ran beside it under ``make -j2``, stopped in its
floorplan::

    make[3]: *** No rule to make target '.../vct/base/2_1_floorplan.sdc', needed by '.../vct/base/2_floorplan.sdc'.  Stop.
    make[2]: *** [mk/flow.mk:165: top-floorplan] Error 2

ORFS lists a stage's SDC as a prerequisite that only the stage's database
rule writes. Run alone, as every earlier top run was, make reaches it after
that rule; under the job server of ``make -j2`` it asked for the SDC first.
Fix (commit 8be125f): ``make signoff`` runs the partition's sign-off and the
top's flow as two serial makes side by side, and every ORFS run is called
with ``-j1``.

2 ``make signoff`` (M2)
=======================

``make signoff`` then ran once, end to end, in a fresh clone of commit
8be125f with an empty build folder, from 13:31 to 15:01 (90 minutes,
349 CPU minutes), and exited with 0:

- ``make part-final``: the partition from synthesis to GDS, 11 minutes on
  four cores. Its final netlist and DEF are byte for byte those of SO9.
- the partition's sign-off, SO12, beside the top's flow::

      SIGNOFF PASS vct_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

  with setup +0.3017 ns, hold +0.0739 ns and the record check against
  SO9's figures (17 of 17).
- ``make top-flow``: the partition's views one corner a session, the top
  from synthesis to GDS in 31 minutes on eight cores, and the hand-off.
  The top's final netlist and DEF are byte for byte those of E7.
- the top's sign-off, SO8, 32 checks, DRC in 2,108 s::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      8 of 8 items passed, 0 s
      PASS  drc          3 of 3 items passed, 2108 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      figures: ... die_area_um2=3.7173e+06 ... cell_area_um2=4.7725e+05 ... power_mw=69.838 period_ns=7.0765 setup_slack_ns=0.046469 hold_slack_ns=0.080737 ...
      SIGNOFF PASS vct: 32 passed; not applicable: frozen, faults

- the own checks, every one passing (the TopMetal2 self-test fails on its
  planted layout, as it must)::

      XCHECK PASS
      SCAN FLUSH PASS chain of 981 registers, 4180 shifts at 25 MHz, 3199 bits compared
      SCAN FLUSH PASS 5 chains, 638 us of shift at 25 MHz
      EM PASS worst ratio 0.769, VSS Metal1 at (670.4150, 207.9000), line 18644
      EM PASS worst ratio 0.884, VSS Metal1 at (1832.1900, 238.1400), line 54195
      IR SUM PASS worst rail VSS, 0.3420 % over the levels, limit 3 %
      TM2 SPACING PASS 20 line pairs checked
      TM2 SPACING FAIL 2 of 3 line pairs closer than 5 um
      EDGE AREA PASS
      slow func: FLAT TIMING PASS
      slow shift: FLAT TIMING PASS
      fast func: FLAT TIMING PASS
      fast shift: FLAT TIMING PASS
      TOP FLOORPLAN PASS
      ABSTRACT CHECK PASS: 668 rows within 0.020 ns
      ABSTRACT CHECK FAIL: 1 of 668 rows out of tolerance or missing   (self-test)

  The four flat timing reports are byte for byte those of E7, so the flat
  figures of the README (skew, insertion, lane tables) are this run's.

The lock check passed here because the clone stood beside the locked
limits; in SO10 it had none beside it.

3 Planted faults
================

The first release run of the partition, SO13, in the same clone at
8be125f, ran every check and passed all but the faults::

    ERROR faults       1 of 2 items passed, 17 s
            error em_part_via: the command fails without the fault: make: *** [mk/checks.mk:39: em-part] Error 1
    SIGNOFF FAIL vct_part (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

and the clean copy's log said::

    EM FAIL current file 'build/signoff/vct_part/ir/VDD.current.csv' not readable

A planted-fault copy of the project holds, of each sign-off run's folder,
only its report, so the EM check found no currents there, although the
fault named them in its needs. Fix (commit eb0370d): ``make em-part`` and
``make em-top`` copy the currents into ``build/checks/em``, renewed when the
run's file is newer and standing alone where the run's folder is absent;
the EM faults plant into and need those copies. Without either, the check
fails with its reason.

The top's eleven release faults were then tried on the working build of
E7 with a trial copy of the configuration that drops ``release = true``
(``signoff run ... --only faults``, not committed): ten were caught, and
one was not::

    FAIL  faults       10 of 11 items passed, 662 s
            fail abstract_check_stale_view: the command exited with 0 and did not print 'ABSTRACT CHECK FAIL'

In that copy the flat netlists were missing, so make wrote them and then
the slow Liberty view again, over the planted one. Fix (commit 2c44d58):
the fault also needs the flat netlists. The trial of that fault alone then
caught it (1 of 1, 299 s), and the partition's two faults were caught too
(2 of 2, 25 s).

4 Release runs
==============

After ``git pull`` to commit 2c44d58 in the clone of M2, ``make em-part
em-top`` copied the currents (EM PASS 0.769 and 0.884 again) and ``make
handoff`` wrote the manifest again, which now names commit eb0370d as the
last that changed the build's sources. The hand-off views are unchanged.
Both release runs then ran side by side, the partition on four cores and
the top on eleven, each with its own ``--out``:

- the partition, SO14, in 10.5 minutes::

      PASS  drc          3 of 3 items passed, 466 s
      PASS  faults       2 of 2 items passed, 18 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS vct_part: 31 passed; not applicable: frozen, rebuilt, levels

  em_part_via printed 'EM FAIL worst ratio' and scan_flush_part_cut
  'SCAN FLUSH FAIL', each with exit code 2.
- the top, SO9, in 15.5 minutes::

      PASS  rebuilt      8 of 8 items passed, 0 s
      PASS  drc          3 of 3 items passed, 496 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  faults       11 of 11 items passed, 339 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS vct: 33 passed; not applicable: frozen

  Each of the eleven faults made its check print its failure line and exit
  with 2: the IR sum (VDD), TopMetal2 spacing, the floorplan's channels and
  plain channels, EM at the top, the scan flush, flat timing (core_clk skew,
  a readout net's setup, receive lane ring_rx_data[3]), the abstract check
  and the edge areas.

Both reports carry the release flag and list no check as not run. The
figures equal those of SO12 and SO8. The top's DRC took 496 s here on
eleven cores, against 2,108 s in M2, which ran unpinned while the trial of
the faults and a CI run shared the machine.

5 Stricter antenna deck on the partition
========================================

The kit's antenna deck with the change of ``signoff help closing`` (a diode
counts only where the gate's own lower metal joins it) ran on the
partition's GDS of SO9, which M2 rebuilt byte for byte in its netlist and
DEF, with KLayout on one core in 71 s. Its report holds no marker in any of
its 31 rule categories. On the top's GDS of E7 the same deck found the four
inputs of hardened blocks listed in record top-08, section 7, which stay
open. Read against the databases of E7 and SO9, with OpenROAD:

- the three gates in ``u_part3`` are the hold buffers on its input ports
  ``rd_addr[0]``, ``rd_addr[1]`` and ``rd_part[1]`` (``hold2057``,
  ``hold2045``, ``hold2027``), just inside the pins at x = 3,614 to
  3,616 um. At the top each of these nets runs mostly on Metal4 and Metal5
  from a ``sg13g2_buf_8`` that stands 310 um west of the pin, and its
  diode stands 34 um south of the pin, outside the partition's halo;
- the gate in the rx buffer lies on ``A_ADDR[5]``, whose net runs 180 um on
  Metal2 to Metal4 from ``u_rx_buffer/wire2583`` and carries no diode, since
  the flow puts diodes only beside the partitions' pins.

A repeater beside each such pin, outside the halo, would leave the gate
only a short stub; a diode beside each partition input inside the
partition, or beside each SRAM input at the top, would protect it where
the gate's own metal joins. Each changes a layout that is signed off, and
none was tried.

6 Hand-off
==========

``make handoff`` ran on M2's build after ``git pull`` to 2c44d58 (the
manifest's commit line moved to eb0370d) and again at fdc252e and 39ca8ca.
From 39ca8ca it also writes a slow and a fast SPEF of each level from the
nominal one, with every capacitance times 1.12 and 0.88 and resistance
unchanged, as the sign-off command times those corners::

    vct_slow.spef: 24276 nets, total capacitance 364.1020 pF nominal, 407.7942 pF at slow (times 1.12)
    vct_fast.spef: 24276 nets, total capacitance 364.1020 pF nominal, 320.4097 pF at fast (times 0.88)

The totals equal the command's wire capacitance in SO8 at each corner
(407.794, 364.102 and 320.410 pF), and the partition's equal SO12's
(83.737 pF slow, 74.765 pF typical). OpenSTA read the partition's slow
SPEF with its hand-off netlist, and a net's wire capacitance read
0.00227 pF against 0.00202 pF nominal. The writer stops on an unparsed
``*CAP`` line and on a SPEF without nets, as tried on two damaged files.
After each hand-off ``signoff run signoff/vct.toml --only rebuilt`` passed
(8 of 8), so the compared views did not change, and the manifest of the
last one is committed.
