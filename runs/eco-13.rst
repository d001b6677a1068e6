=====================================================
Release 1.3: metal-only ECO of STATUS bit 14
=====================================================

Release 1.3 adds the sticky flag ``exchange_timeout_seen`` (``STATUS`` bit
14, interface section 6.3) to release 1.2's routed top, in the metal and
via layers alone, with seven spares of the ``regs`` group. The change is
planned in the specification, section 6.4, and its review is the design
review's section 7. The partition stays release 1.2's database and views.
The runs below used the databases of M6's build (release 1.2, design
commit 9eb530b, copied to a stage build folder) and the working tree
before commit 6b63585, or a commit named with them.

1 Stage and its start
=====================

``make eco-layout`` copies release 1.2's ``6_final`` database of the top
into the ORFS variant ``eco13`` as ``6_0_base`` and runs three steps:

- ``eco/query.py`` computes the function of every net in the cones of the
  sticky flags and of ``core_rdata`` from the cells' Liberty functions
  back to register outputs, and picks the nets that the change joins
  (specification, section 6.4). It wrote::

      set eco_clear_net {u_regs/_0193_}
      set eco_clear_polarity 1
      set eco_timeout_net {exchange_timeout}
      set eco_status_decode_net {u_regs/_1416_}
      set eco_read_driver {u_regs/_3745_}
      set eco_read_pin A1
      set eco_read_net {u_regs/_1336_}
      set eco_clock_net {clknet_leaf_0_core_clk_regs}
      set eco_reset_net {u_regs/net1648}
      set eco_scan_enable_net {u_regs/net3414}
      set eco_chain_previous {u_xchg/units\[10\]$_DFFE_PN0P_}
      set eco_chain_next {u_xchg/units\[9\]$_DFFE_PN0P_}
      set eco_chain_net {u_xchg/units\[10\]}

- ``eco/eco.tcl`` takes the seven spares off their tie nets, removes the
  emptied tie nets, connects the spares, destroys the wires of every net
  whose pins changed and routes them again between ``global_route
  -start_incremental`` and ``-end_incremental`` with ``detailed_route``.
  An antenna violation would get jumpers alone (``repair_antennas
  -jumper_only``). It writes ``6_1_fill``, which the stock ``do-6_report``
  and ``do-gds`` take to ``6_final`` and its GDS.
- ``eco/rerouted.py`` decodes every net's wire of both databases into
  segments, vias and patches and lists the nets whose geometry differs.

The patched RTL (``eco/patches/rtl.patch``) is resynthesized with the top's
own flow settings by ``make eco-synth``, and that netlist is the sign-off's
``files.synth``.

2 Runs
======

2.1 TE3: first try, stopped
---------------------------

The first two starts of the edit script stopped on script errors before
any change was routed (a wire signature through ``dbWire::getBBox``, which
the Tcl binding does not return, and a dont_touch spare, ODB-0370). The
third, TE3, was stopped by hand in detailed routing, because its plan had
not been reviewed yet. Its results were not read.

2.2 TE4: the router restores the clock spacing rule
---------------------------------------------------

After the review, TE4 ran the reviewed plan. The detailed router found 559
violations in its first iteration, far more than 15 nets can make, and
cleared them in five iterations. A second session, TE5, ran the same edit
with one iteration and a violation report for each::

    466 violation type: Metal Spacing
      6 violation type: Short
    srcs: inst:clkbuf_1_0_0_u_regs\/walsh_word_clock\[0\] net:clknet_0_u_regs\/walsh_word_clock\[0\]
    srcs: net:VDD net:clknet_0_u_regs\/walsh_word_clock\[13\]
    srcs: net:spare_strip2_nor1_tied net:clknet_1_0_1_u_regs\/active_clock

All spacing violations were those of the clock tree's non-default rules
(``CTS_NDR_0`` to ``CTS_NDR_46``), which keep twice the kit's spacing on
every layer at the kit's width. The cells that came after the tree (hold
and ECO buffers, spares, diodes) break that wider spacing in many places
while the layout keeps the kit's own, so sign-off's DRC passes it. Only
the six shorts came from the new wires. The router treats the rule as hard
and rerouted every clock net that it found too close. TE4 then ended with
one net over the router's antenna limit after two rounds of jumpers, and
its finishing stopped on a missing ``5_route.sdc``, which ``do-6_final.sdc``
copies.

The fix sets the non-default rules of all 145 nets that carry one aside
while the router runs and restores them afterwards. Width is the same
under either rule, so no wire changes shape by it. TE6, the same edit with
the rules set aside, started from 67 violations and ended clean in four
iterations with no antenna violation.

2.3 TE7 and SE1: removed ties and re-encoded clock nets
-------------------------------------------------------

TE7 is ``make eco-layout`` at commit 6b63585 on the stage build, eight
threads. The edit and routing took 3.5 minutes and the finishing steps
about one more::

    [INFO FLW-0410] ties left open: spare_regs_nor1_tie spare_regs_inv0_tie spare_regs_mux0_tie spare_regs_dff0_tie spare_regs_nand0_tie spare_regs_nand1_tie spare_regs_inv1_tie
    [INFO FLW-0411] 15 nets with changed pins
    [INFO FLW-0414] 145 nets routed without their non-default rule
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0412] antenna rounds with jumpers: 0

Its sign-off SE1 passed DRC, LVS, equivalence, timing, the frozen layers
and placement, but failed three checks::

    FAIL  goals        8 of 10 items passed, 0 s
            fail cells_removed: 7 (at most 0)
            fail nets_rerouted: 162 (at most 52)
    FAIL  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL vct_eco (not signed off): 30 passed; failed: rebuilt, goals, record; not applicable: faults

``rebuilt`` and ``record`` failed because the views and rows of release
1.3 were not written yet. The command counts a tie cell whose output is
open as removed from the netlist, so TE7's seven ties with open outputs
were seven removed cells. And it counted 162 rerouted nets where
``eco/rerouted.py`` found 25 of changed shape: the other 137 are clock
nets whose wires the router wrote back with the same shapes, but with
every segment marked as of the default width (``TAPER`` in the DEF) where
release 1.2's wire marked some as of the rule's width, which is the same.
The command compares the written routing, so each counts.

2.4 TE8 to TE11: ties kept, clock wires restored
------------------------------------------------

Three fixes went into the stage:

- each used spare's tie keeps its net. The router stops on a net with one
  pin and no guide (TE8, DRT-0222), so the tie nets are taken out while it
  runs and connected again afterwards, and the tie cells are released from
  dont_touch for that (TE9 stopped on ODB-0369 without it);
- the non-default rules stay on their nets, and their layer rules take
  the kit's spacing while the router runs (``FLW-0414``, 329 layer rules of
  47 rules), instead of taking the rules off the nets;
- ``eco/restore_wires.py`` gives every net whose shapes equal release
  1.2's its release 1.2 wire again, entry for entry, where the copy decodes
  to the same shapes and names only the net's own pins.

TE10, with the first two, still left 96 clock nets of unchanged shape with
a new encoding, as a comparison of the raw wire entries showed. On a copy
of TE10's database the restore step put back all 96, after which the raw
entries of 25 nets differ from release 1.2, the same 25 as by shape.
TE11 is the stage with all three fixes.

3 Plan against the run
======================

3.1 Nets and wire
-----------------

``eco/rerouted.py`` compares TE11 with release 1.2 (``build/eco/rerouted.txt``).
TE7 changed the same nets with the same lengths. The nets are listed below,
with their routed length before and after.

=========  ==========  ==========  =====================================
Change     Before um   After um    Net
=========  ==========  ==========  =====================================
rerouted   180.7       506.8       ``clknet_leaf_0_core_clk_regs``
rerouted   85.3        553.1       ``exchange_timeout``
rerouted   337.1       475.9       ``u_regs/_0193_`` (clear_status)
rerouted   102.1       392.0       ``u_regs/_1336_`` (read data term)
rerouted   352.8       365.7       ``u_regs/_1416_`` (STATUS decode)
rerouted   67.3        90.1        ``u_regs/net1648`` (reset)
rerouted   153.3       187.5       ``u_regs/net3414`` (scan enable)
rerouted   48.0        455.1       ``u_xchg/units[10]`` (scan link)
new        0           475.6       ``u_regs/eco_read_value_14_n``
new        0           466.3       ``u_regs/exchange_timeout_seen``
new        0           55.1        ``u_regs/eco_timeout_or_seen``
new        0           32.6        ``u_regs/eco_status_seen_n``
new        0           19.2        ``u_regs/eco_timeout_or_seen_n``
new        0           18.4        ``u_regs/eco_read_value_14``
new        0           16.4        ``u_regs/exchange_timeout_seen_next``
rerouted   134.5       0           the seven tie nets of the used spares,
                                   which keep their tie and lose their wire
rerouted   80.0        80.0        ``u_err_rx/_0697_`` (neighbour)
rerouted   235.0       235.9       ``u_regs/_2013_`` (neighbour)
rerouted   280.4       280.9       ``u_regs/net2308`` (neighbour)
=========  ==========  ==========  =====================================

The plan expected 15 nets with new pins, seven removed tie nets and up to
two moved neighbours for each changed net, 22 nets as the likely figure
and 52 at most. TE11 changed 25: the 22 and three neighbours. It added
2,650 um of wire against the 2,910 um of the plan's distances and the 3.2
to 3.8 mm that it expected once routed. The router found shorter ways than
the plan's detours for the clear term and the scan link, and the read path
took 390 um and 476 um as planned.

3.2 Masks
---------

``make eco-mask-diff`` compares the GDS of release 1.2 and of TE11, cell by
cell and layer by layer. Only the top cell changed, on nine layers, the
same as for TE7::

       layer  name         changes    area um2  cells
       8/0    Metal1            20       0.000  vct
      10/0    Metal2           206      77.746  vct
      19/0    Via1              20       0.000  vct
      29/0    Via2             108       0.000  vct
      30/0    Metal3           189     463.286  vct
      49/0    Via3              21       0.000  vct
      50/0    Metal4            47      33.898  vct
      66/0    Via4              10       0.000  vct
      67/0    Metal5            15     370.148  vct
    MASK DIFF PASS 9 metal and via layers changed, no other layer, 339 cells compared

The router's vias are cells of their own in the GDS, so they count by
placement and carry no area here, and a new Via1 changes Metal1 by its
enclosure. TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are
unchanged. The check was seen to fail on a copy of TE7's GDS with a planted
gate (``MASK DIFF FAIL layers other than metal and via changed: 1/0, 5/0,
6/0``), and the same planted gate is a fault of the change's configuration.

3.3 Timing of the new paths
---------------------------

``make eco-paths`` times the new register's paths flat on TE11, with both
levels' final netlists and extracted parasitics, one corner and mode a
session. The slacks in ns are listed below, of the functional mode for
the functional paths and of the shift mode for the two scan links.

===================================  ===========  ==========  ===========  ==========
Paths                                Setup slow   Hold slow   Setup fast   Hold fast
===================================  ===========  ==========  ===========  ==========
exchange_timeout to the register     5.218        1.013       6.212        0.374
clear_status to the register         1.964        1.500       4.984        0.592
the register to itself               5.329        1.262       6.253        0.480
the register to read data bit 14     4.710        1.644       6.011        0.635
read data bit 14, every path         1.327        0.720       4.721        0.265
shift into the register              38.486       1.003       39.283       0.358
shift out of the register            38.389       1.065       39.231       0.397
===================================  ===========  ==========  ===========  ==========

The worst is the existing read path of bit 14, 1.327 ns at the slow corner
against the plan's estimate of about 1.4 ns (the review's 1.37). The
closest hold is the shift path into the new register, 0.358 ns at the fast
corner against the plan's 0.13 ns, because the path from
``u_xchg/units[10]`` runs 455 um. The clear term's setup of 1.964 ns is a
path from the register port's request registers in ``cfg_clk``, bounded by
the crossing's maximum delay as for the other sticky flags. TE7 gave the
same figures within 1 ps.

The clock leaf ``clknet_leaf_0_core_clk_regs`` is compared below, flat,
with release 1.2 (the same sessions on release 1.2's flat netlists).

=========================  ==============  ==============  ==============  ==============
Pin                        1.2 slow        1.3 slow        1.2 fast        1.3 fast
=========================  ==============  ==============  ==============  ==============
the leaf's registers       4.172 / 0.101   4.242 / 0.180   1.846 / 0.047   1.875 / 0.079
the new register           \-              4.250 / 0.181   \-              1.883 / 0.083
=========================  ==============  ==============  ==============  ==============

Each cell gives the latest arrival and the slew in ns. The added load
delayed the leaf by 0.070 ns at the slow corner and 0.029 ns at the fast
one, against the plan's 0.05 ns, and stays within the tree's range: the
flat skew is 0.544 ns slow (release 1.2: 0.543) and 0.376 ns fast, and the
insertion delay 3.768 to 4.312 ns slow (3.770 to 4.312) and 1.648 to 2.024
ns fast. The slew at the slow corner
nearly doubled, as the plan expected of the typical one.

4 Sign-off
==========

SE2 is ``signoff run signoff/vct_eco.toml`` on TE11, with the hand-off
views of TE11 committed and the record rows of release 1.1's configuration
of the same name still in ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 92 s
    PASS  drc          3 of 3 items passed, 2085 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       3 faults are planted only at a release; no [[fault]] is listed for this run
    FAIL  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL vct_eco (not signed off): 32 passed; failed: record; not applicable: faults

Every check but ``record`` passed: equivalence against the resynthesized
patched RTL, the RTL check, the patched bench on the RTL and, at gate
level, on the synthesized and final netlists, coverage and mutants, timing
at three corners in both modes, clocks, DRC and LVS. The frozen check found
no change of ports, placement, base layers, pins, pin order or outline,
and the goals hold: 0 cells added, removed, moved or resized and 39 nets
rerouted against the plan's 52. The command's 39 exceeds the 25 of
``eco/rerouted.py`` because the DEF that it writes of some clock nets
differs from release 1.2's in the ``TAPER`` mark of a few segments, with
the same shapes. The rows of ``runs/signoff.csv`` were then written from
SE2's report (``scripts/record_rows.py vct_eco``).

The figures that the change could move are compared below with release
1.2's sign-off in M6 (SO21).

======================================  ================  ================
Figure                                  Release 1.2       Release 1.3
======================================  ================  ================
setup slack, worst (ns)                 +0.0189           +0.0189
hold slack, worst (ns)                  +0.0588           +0.0587
block power, typical (mW)               55.719            55.735
clock network power, typical (mW)       12.559            12.570
clock pin slew, typical (ps)            138.61            138.61
core clock skew (ns)                    0.475             0.475
wire length (um)                        2,013,779         2,016,429
logic cells of the netlist              16,357            16,378
excepted endpoints                      3,507             3,511
======================================  ================  ================

The worst slack of each clock before and after, from ``make
clock-power`` on SO21 and SE2, moved by at most 0.002 ns: core clock setup
+0.056 and +0.056 ns, hold +0.067 and +0.066 ns, ``ring_tx_clk`` to the
outputs +0.019 ns setup in both. Which four endpoints the exceptions now
cover in addition was not traced. The own
checks of the change (``make eco-own-checks``, on TE11) pass: the
four-state check on the patched RTL, scan flush with chain 1 at 3,312
registers, flat timing, the floorplan, the abstract check and its
self-test, TopMetal2 spacing, edge areas, the strict antenna deck at 0
markers on both levels, the mask comparison, EM (worst ratio 0.691), the IR
sum (0.291% on VSS) and the patched bench at gate level on TE11's netlist.
The patched bench's new run fails at gate level on release 1.2's final
netlist::

    ERROR 53590 ns: register 0x03 reads 00000006, expected 00004006 under mask ffffffff (control word 87)
    exchange_timeout_seen              1552 ms  BENCH FAIL with 8 errors
    BENCH FAIL gate level build/flow/vct/results/ihp-sg13g2/vct/base/6_final.v

and passes on TE11's (``BENCH PASS gate level``). That run is a planted
fault of the change's configuration, with the strict antenna deck and the
mask comparison on a GDS with a planted gate.

5 Release run and full run
==========================

SE3 is ``signoff run signoff/vct_eco.toml --release`` on TE11 at commit
c5c0c6b, with SE2's rows, on three cores::

    PASS  faults       3 of 3 items passed, 893 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vct_eco: 34 passed

Its planted faults are release 1.2's final netlist under the patched bench
at gate level (``BENCH FAIL gate level``), a gate on a lone Metal1 plate
in the change's GDS under the strict antenna deck, and the same gate under
the mask comparison.

The planted strict-antenna fault of release 1.2's configuration was run
by its release run SO30 on the stage build (``signoff run
signoff/vct.toml --release``, release 1.2's layouts of M6)::

    FAIL  faults       11 of 12 items passed, 1193 s
            fail abstract_check_stale_view: the command exited with 0 and did not print 'ABSTRACT CHECK FAIL'
    SIGNOFF FAIL vct (not signed off): 32 passed; failed: faults; not applicable: frozen

The new fault ``strict_antenna_gate`` was caught. The abstract check's
fault was not: in the copy, make wrote the planted Liberty view again from
the database before comparing it, because ``mk/handoff.mk`` had been edited
after the stage build's hand-off was written, and the check then passed on
the fresh view (``slow func: ABSTRACT CHECK PASS: 668 rows within 0.020
ns``). A view that is older than a script would so be checked fresh and
never as handed off. The check now takes the views as order-only
prerequisites, so that it writes them only where they are missing.
SO31 is the same release run after the stage build's hand-off of release
1.2 was written again (its views equal the committed ones, ``rebuilt``
passed)::

    PASS  faults       12 of 12 items passed, 1176 s
    SIGNOFF PASS vct: 33 passed; not applicable: frozen

In its copy the abstract check compared the planted view without writing
it again (``slow func: ABSTRACT CHECK FAIL: 2 of 668 rows out of
tolerance or missing``), and the strict antenna deck flagged the planted
gate (``STRICT ANTENNA FAIL top: 7 markers on 1 gates, largest ratio
1641.0``).

M7 is ``make signoff`` in a fresh clone of commit c5c0c6b with an empty
build folder, on the fifteen cores: 120 minutes, exit 0. It built release
1.2 (both layouts byte for byte those of M6 by their DEF and netlists, and
the hand-off views equal to the committed ones), signed off both levels, ran every own check of release
1.2, then built the change and its hand-off and signed it off::

    SIGNOFF PASS vct_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vct: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS vct_eco: 33 passed; not applicable: faults

The change's DEF and final netlist are byte for byte those of TE11, so
TE11's figures are M7's. Its resynthesized netlist differs from the stage
build's only in the source paths of its attributes. Every own check of
the change passed in M7 (``STRICT ANTENNA PASS top: 0 markers``, ``MASK
DIFF PASS 9 metal and via layers changed``, ``BENCH PASS gate level``,
``SCAN FLUSH PASS 5 chains``, ``EM PASS worst ratio 0.691``, ``IR SUM PASS
worst rail VSS, 0.2913 %``). The abstract-check fix of commit 537eecc came
after M7 and changes no built file. A CI run of ``.ci/run`` in a fresh
clone of 537eecc with an empty home folder passed.

6 Not checked
=============

- The new run does not tell a flag that a clear beats in the cycle of an
  event from one that the event beats, because the ports cannot place a
  clear in the last cycle of a timeout. Seven changes made by hand to the
  patched RTL were caught, that one not, and the mutant draw put no mutant
  in the new logic.
- The four-state check runs on the patched RTL and not on a netlist.
- Which four endpoints the exceptions cover in addition (3,511 against
  3,507) was not traced.
- The difference between the command's 39 rerouted nets and the 25 of
  ``eco/rerouted.py`` was read from the DEF that the command writes, in
  which some clock nets differ only in ``TAPER`` marks. The command's own
  rule was not read.
- The restore step copies wires between two databases entry for entry. It
  checks each copy by its decoded shapes and its pins, and relies on the
  change adding no cell and no via definition ahead of the old ones, which
  holds here.
- The spares left in the group (one NOR, one register, the clock gate and
  the buffer) and the other groups' spares are untested.
