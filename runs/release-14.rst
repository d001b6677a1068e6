=====================================================
Release 1.4: STATUS bit 14 in the RTL and idle gates
=====================================================

Release 1.4 is the top's next base-layer revision. STATUS bit 14
(``exchange_timeout_seen``), which release 1.3 added in metal, is now in
the RTL, and 47 hand-written clock gates serve the idle register banks of
the power analysis (specification, section 3.5). The top is rebuilt from
synthesis on release 1.2's floorplan, outline, pins, power grid and spare
plan. The partition keeps release 1.2's database, which its flow rebuilds
byte for byte.

1 Sources
=========

The RTL, reference model and bench of release 1.3's patches now stand in
``rtl/``, ``model/`` and ``tb/``. The model writes every case again, and
only the new run ``exchange_timeout_seen`` differs from the locked cases,
which it equals. ``signoff lock`` passes. On the RTL before the gates (run
F14A, commit 60713e7) and after them (F14B, commit 771122d) the command's
function checks gave the figures below.

=====================  ===========  ===========  ===========
Check                  Release 1.3  F14A         F14B, gated
=====================  ===========  ===========  ===========
bench                  18 items     18 items     18 items
lines / branches       99.44/99.01  99.44/99.01  99.46/99.01
mutants, all           26 of 30     27 of 30     28 of 30
mutants, control       19 of 20     19 of 20     19 of 20
=====================  ===========  ===========  ===========

The mutants are drawn from the RTL, so each column has its own draw. F14B
left survivor 13, the clock of ``u_regs/u_timeout_clock_gate`` inverted,
which loads ``exchange_timeout_limit`` half a cycle early where no port
sequence of the locked bench can see it. ``make formal`` now proves, for
every gated bank of ``vct_regs``, that the register changes only at a
rising edge of core_clk and takes the value of its ungated rule there, and
``make formal-selftest`` shows that proof failing on that mutant
(``timeout_limit_between_edges``, step 6) and on the change in which a
clear beats an exchange timeout of the same cycle (``next_state``, step
7). The proof closes by k-induction at 8 steps in about 18 s.

2 Plan and review
=================

Specification section 3.5 derives the banks, the enables, the energies of
a register's clock pin, a gate and a leaf, the expected saving and the
enable timing from release 1.2's analysis before any layout run. The review
(design review, section 8) read each changed unit against its release 1.3
form and co-simulated five of them against it over 200,000 random cycles
with resets, and found no missed load. Its three rows were a derivation
priced on another bank set (G1, redone), the bank-size rule (G2,
``u_xchg/settle_count`` gated) and a register port reset during a write
(G3, open). The plan expected a saving of 3.19 mW, so a block of 52.53 mW
against the goal of 53.5 mW and a top clock network of 12.15 mW.

3 Runs
======

3.1 TR1: the ungated rebuild
----------------------------

TR1 rebuilt the top from synthesis at commit 60713e7, with bit 14 in the
RTL and no new gate, to see what a rebuild alone does. The command's
timing, clocks and power (SO34) gave::

    fail setup/func/slow_1p08V_125C: -0.1715 ns (at least 0),
      u_drop/u_buffer/u_macro/B_DOUT[24] to u_drop/packet_word[24]$_DFF_PN0_/D;
      8 of 7673 endpoints miss, by 0.5392 ns in all

The drop buffer's read path was release 1.2's thinnest core path (TW8 was
0.014 ns short on it). In TR1 the ECO's delay ahead of the SRAM's clock pin
(0.30 ns) and four wire buffers between the SRAM and ``packet_word`` (0.66
ns) together missed by 0.17 ns. Block power was 55.61 mW. TR1 was not
carried further, because the gated top moves that path's capture clock.

3.2 TG1: the gated top
----------------------

TG1 is the flow at commit 771122d on the gated RTL. Synthesis gave 15,208
cells against release 1.2's 17,396, since 1,533 hold multiplexers are gone.
The clock step put the 47 new gates in the tree and delayed 74 groups to
the latest group's mean (``FLW-0177``), for example::

    [INFO FLW-0177] u_merge/u_partial_clock_gate/u_cell 204 registers 0.776 ns early, delayed 0.822 ns
    [INFO FLW-0177] u_stage0/u_chain_clock_gate/u_cell 64 registers 0.913 ns early, delayed 0.858 ns

Its sign-off (SO35 for timing, clocks and power, SO36 whole) passed slack,
clocks, power, DRC, LVS, antenna and every function check, with setup
+0.070 ns and hold +0.036 ns, and block power 43.47 mW. SO36 failed
electrical, rebuilt, levels and record::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_merge/slot_clock/X 16 (at most 8),
      clkbuf_0_u_stage2/chain_clock/X 16 (at most 8)

The tree builder made an H-tree over the small square of 84 and 64 sinks
with no buffer between its root and its 16 leaves. The clock step now hands
the loads of any clock buffer with more than 8 to new buffers in groups of
up to 8 (``split_clock_fanout``). Rebuilt failed on the committed views,
which were release 1.3's, levels on the partition's sign-off run of release
1.2, which predates the RTL change, and record on the rows of release 1.3.

The own checks on TG1 passed but for two. The stricter antenna deck found
five gates over its limit, four of them hold or wire buffers on a
partition's ``rd_data`` outputs::

    STRICT ANTENNA FAIL top: 48 markers on 5 gates, largest ratio 278.9

The deck counts the partition's own wire behind an output and gives the
partition's driver no credit, since only a higher metal joins it, and the
rebuilt routing put longer top wires on five such nets. The flow now puts a
diode beside every gate that a partition output drives, as it did for the
top's inputs (273 diodes). The floorplan check read the placed utilization
at 46.8% against 50% +/- 2 (section 4.4).

3.3 TG2 and TG3
---------------

TG2 took TG1's placement through the tree with the fanout split and was
stopped in detailed routing once the antenna fix was written, since that
fix acts at global routing. TG3 took TG2's tree database through global
routing with the partition diodes, detailed routing, the ECO with its
placement held to new cells (section 3.4), and the final steps, at commit
6a22eaa.

The flow logged::

    [INFO FLW-0194] clkbuf_0_u_stage2\/chain_clock drove 16 loads, split into 2
    [INFO FLW-0194] clkbuf_0_u_merge\/slot_clock drove 16 loads, split into 2
    [INFO FLW-0192] 110 input diodes, 273 behind partition outputs
    [INFO FLW-0193] 23146 cells held, 132 placed
    [INFO FLW-0180] 250 nets rerouted

Its sign-off SO38 is given in section 5, and its own checks passed but
for the floorplan check's utilization (section 4.4) and the clock rule
(section 3.4). The stricter antenna deck found no marker at either level.

3.4 Clock rule
--------------

Release 1.3's record read about 460 breaks of the clock nets' non-default
rules (twice the kit's spacing) in release 1.2's final top and took them
for cells placed after the tree. ``make clock-ndr`` counts them with the
detailed router's own check: its first iteration on the final database,
once with the rules and once with them at the kit's spacing, keeping the
markers that only the rules make. Near each of a clock net's own pins the
router draws the net at the kit's width and spacing by design, so that the
pin can be reached, and stores such a path without the rule (``TAPER`` in
the DEF). A later router session judges those shapes by the full rule and
flags them.

The first version of the check did not read those marks. It drew a zone of
three pitches around each pin's box and counted markers there apart. On
release 1.2's stage databases it found the figures below.

=========  ==========  ==========  ==============  ==========
Level      Stage       With rules  In taper zones  Violations
=========  ==========  ==========  ==============  ==========
partition  5_2_route   346         343             3
partition  6_final     133         133             0
top        5_2_route   782         780             2
top        6_final     466         465             1
=========  ==========  ==========  ==============  ==========

No marker at any stage names a hold buffer, an ECO buffer, a spare, a
diode, a tie or a filler. The 466 markers of release 1.3's record are the
router's tapered shapes, judged by the full rule. Two effects of the flow
follow from them. The ECO's router reads them as violations and reroutes
the clock nets near their pins, and the ECO's placement ran free on the
routed database and moved 138 cells of release 1.2's top, a tree buffer
among them. The ECO now holds every cell that is not new or resized while
it legalizes.

TG1, built with the ECO's free placement, left two markers outside the
zones, and TG3, with the placement held, two others::

    Metal2    clknet_0_u_merge\/header_clock  net clknet_1_1__leaf_u_xchg\/launch_clock  (2807.1400 188.4800) (2807.4200 188.6800)
    Metal3    clknet_0_u_merge\/source_entry\[3\].entry_clock  net u_merge/last_valid\[3\]  (2214.3850 156.3400) (2214.6300 156.5600)
    CLOCK NDR FAIL: 2 violations

Both lie 1.8 and 1.2 um from a buffer pin of their own clock net. The
ECO's router, whose own last iteration ended with 0 violations, made them.
The router's source shows why the zone missed them. Its taper box is drawn
around the pin's access points, three pitches wide, and a path that starts
inside it stays tapered up to the next grid line beyond it. A via whose
foot lies in the box is tapered whole, with its upper pad. The final top
database records both shapes as tapered (DEF of TG3)::

    NEW Metal2 TAPER ( 2806080 188580 ) ( 2807040 * )
    NEW Metal2 TAPER ( 2807040 186900 ) ( * 188580 )
    NEW Metal3 TAPER ( 2215200 156660 ) RECT ( -570 -100 0 100 )

The first marker lies between the tapered Metal2 path and the leaf net's
wire, and the second at the corner of the tapered Metal3 patch on the via
stack down to the buffer's output.

The check now reads the marks (841a5d1). For each net with a rule it
decodes the wire path by path, with its vias and patches, and notes which
shapes were drawn without the rule. A marker is counted apart when every
shape of its rule net that touches it is tapered, or when it touches only
that net's own cell pins. A marker on any shape drawn with the rule, or on
nothing of the net, fails. Run on TG3's and PW3's final databases (build
``tg3``)::

    CLOCK NDR markers: 647 with the rules, 0 at the kit's spacing, 249 nets with a rule
    CLOCK NDR shapes: 2529 tapered, 4221 with the rule
    CLOCK NDR note: 546 markers on tapered shapes and 101 on cell pins of their own net
    CLOCK NDR PASS: 0 violations

    CLOCK NDR markers: 133 with the rules, 0 at the kit's spacing, 61 nets with a rule
    CLOCK NDR shapes: 631 tapered, 1200 with the rule
    CLOCK NDR note: 108 markers on tapered shapes and 25 on cell pins of their own net
    CLOCK NDR PASS: 0 violations

No marker touches a shape drawn with the rule at either level, so no
clock wire with the rule comes closer than twice the kit's spacing to any
other shape. The planted fault places a tie cell after routing with a 2 um
Metal2 stub 0.28 um from a partition clock wire, between the kit's 0.21 and
the rule's 0.42, and is still caught::

    CLOCK NDR markers: 134 with the rules, 0 at the kit's spacing, 61 nets with a rule
    CLOCK NDR note: 108 markers on tapered shapes and 25 on cell pins of their own net
      Metal2    core_clk    net clock_ndr_fault_tie_net    (798.8200 10.3350) (799.1000 12.5800)
    CLOCK NDR FAIL: 1 violations
    CLOCK NDR FAULT CAUGHT: clock_ndr_fault_tie

3.5 Four-state check of every gate
----------------------------------

The locked four-state check opens 15 of the 47 new gates. A second bench,
``verif/vct_xcheck_gates_tb.v`` (``make xcheck-gates``, 663a141), starts
from the same unknown data inputs, writes every register, runs one pilot
sequence with ring traffic and one exchange, and checks all 150 gates of
the design (47 new, 39 earlier top gates and 64 in the partitions). Each
gate's enable and gated clock must be known on every edge of its clock once
its reset is released, each gate must open at least once, and the locked
check's control outputs must be known. The make target counts the gate
instances in the elaborated design and the bench fails on a list that
differs. All 150 gates open, in 41 s. ``make xcheck-gates-selftest`` plants
an unknown enable on ``u_regs.u_step_clock_gate``, leaves out the ring
packet of chip 2 so that ``u_merge.source_entry[2].u_clock_gate`` never
opens, and passes a gate count one too high, and sees each fail::

    XCHECK GATES FAIL 1 gates unknown, 0 never opened, 0 unknown control outputs, 0 list errors
    XCHECK GATES FAIL 0 gates unknown, 1 never opened, 0 unknown control outputs, 0 list errors
    XCHECK GATES FAIL gate list holds 150 gates, the design has 151
    XCHECK GATES SELFTEST PASS

Both targets are in ``make test`` and ``make signoff``. The bench runs on
the RTL only, without a reset after the first release.

3.6 Sign-off, release runs and full run
---------------------------------------

SO37 signed off the partition on release 1.2's database with release
1.4's sources (SIGNOFF PASS, 30 checks), and its release run SO39 passed
with both planted faults caught. SO38, the top's sign-off on TG3, passed 29
checks and failed ``rebuilt`` and ``record`` only, since the hand-off views
(6d90e34) and the record rows (6744be8) were written from it afterwards.
The release run SO40 on TG3 at 6744be8 then passed 31 checks and caught 10
of 13 planted faults. The clean runs of both floorplan faults failed on the
open utilization item, and the clock rule fault's text also stood in the
make recipe that its clean run echoed::

    error top_floorplan_channel: the command fails without the fault: make: *** [mk/checks.mk:158: top-floorplan-check] Error 1
    error clock_ndr_tie: the command prints 'CLOCK NDR FAIL' without the fault too

``make top-floorplan-channels`` now judges the channel items alone for
their faults, and the clock rule fault looks for its own verdict line
(02e6279). The release run SO43 on TG3 at 02e6279 then gave SIGNOFF PASS
with 32 checks and all 13 planted faults caught, the clock rule's tie among
them.

M8, ``make signoff`` in a clean clone of 6744be8 with an empty build
folder, took 79 minutes. It rebuilt the partition's DEF byte for byte as
PW3 and the top's final DEF and netlist byte for byte as TG3, wrote the
hand-off views equal to the committed ones, and gave SIGNOFF PASS on both
levels (SO41, 30 checks, and SO42, 32 checks). Every own check passed but
``top-floorplan-check`` (utilization) and ``clock-ndr-top`` (the two
markers), so make ended with exit 2.

M9 repeated the full run in a clean clone of b978e0f, with the clock rule
check on the taper marks and the four-state check of every gate. It took
78 minutes, rebuilt both layouts and the hand-off views byte for byte as
M8 did, and gave SIGNOFF PASS on both levels (SO44, 30 checks, and SO45, 32
checks). Every own check passed but ``top-floorplan-check``, on the
utilization alone, so make ended with exit 2::

    XCHECK GATES PASS
    XCHECK GATES SELFTEST PASS
    CLOCK NDR PASS: 0 violations                 (partition, 133 markers)
    CLOCK NDR PASS: 0 violations                 (top, 647 markers)
    CLOCK NDR FAULT CAUGHT: clock_ndr_fault_tie
    FAIL  utilization            46.8% (19892 cells, 392660 um2 in 838538 um2), placed, target 50% +/- 2

The release runs at 50f536c read M9's build. SO46 gave SIGNOFF PASS for the
partition (31 checks, both faults caught) in 9 minutes, and SO47 for the
top (33 checks, all 13 faults caught, the clock rule's tie among them) in
20 minutes. Both ran the lock check, which passes. A CI dry run of
``.ci/run`` in a fresh clone of 50f536c with an empty home folder passed in
16 minutes on four cores beside M9.

4 Plan against measurement
==========================

4.1 Power
---------

The plan counted only the 493 idle bits and expected the block at 52.53
mW. TG1 measured 43.47 mW, 9.1 mW lower, because the 1,040 bits that share
a gate with idle registers load in 0 to 2.7% of the cycles and so lose
almost all their clock-pin power too. The power analysis of the command
and ``make clock-power`` on TG1 give the figures below, in mW.

===========================  ===========  ======  ======  =====
Figure                       Release 1.3  TR1     TG1     TG3
===========================  ===========  ======  ======  =====
block                        55.74        55.61   43.47   43.47
top clock network            12.57        12.46   8.58    8.57
top sequential               11.55        11.55   3.38    3.38
top internal                 24.05        23.85   14.25   14.24
top switching                6.93         7.01    4.48    4.48
===========================  ===========  ======  ======  =====

The gates' enables were high for the fractions below on the workload, from
``make clock-power`` on TG1.

=====================================================  ================
Gates                                                  Enabled
=====================================================  ================
``u_regs`` (six new gates), ``u_err_rx`` report,       0.00%
pilot and commit, ``u_merge`` current and previous
``u_merge`` source entries, header, own                0.2 to 0.7%
``u_err_rx`` update, stage update gates                0.8%
``u_drop`` start and sequence                          0.70%
``u_stage*`` chain and read command gates              1.2 to 2.7%
``u_merge`` pair, slot, partial and write-back         2.0 to 2.7%
=====================================================  ================

The register power of each unit is listed below, in mW at the typical
corner: release 1.2's (SO33), the plan's removal (the idle bits of its
gated banks, specification section 3.5.2) and TG3's (SO38), from the
``internal_w`` column of ``make clock-power``'s register table. Each unit
but ``u_drop`` fell by more than the plan's figure, because its gated bits
that are not idle lost their clock power too. ``u_drop`` fell by 0.042 mW
against 0.057 mW, as its two gates serve 14 bits on ring_tx_clk and its
other registers changed little.

==========  ===========  =============  ======
Unit        Release 1.2  Plan, removed  TG3
==========  ===========  =============  ======
u_merge     3.859        0.805          0.392
u_err_rx    1.246        0.474          0.490
u_xchg      0.995        0.584          0.276
u_regs      0.920        0.539          0.388
u_stage0-3  2.899        0.316          0.255
u_drop      0.693        0.057          0.651
u_txq       0.355        \-             0.354
u_ring_tx   0.343        \-             0.343
u_ring_rx   0.137        \-             0.137
==========  ===========  =============  ======

Of the registers clocked on every cycle, 133 stay idle (0.70 mW), against
625 (3.46 mW) in release 1.2: the synchronizer stages, the crossing
sources, the active banks and the banks under 4 bits of section 3.5.3.

4.2 Tree
--------

The tree grew from 1,378 to 1,783 cells in TG3, with 47 gates, their
branches and the balance delays. The builder's own balancing delays grew
from 80 cells and 1.06 mW to 123 cells and 1.83 mW, and the clock step's
from 71 cells and 0.33 mW to 128 cells and 0.59 mW, 1.02 mW more in all
against the plan's 0.32 mW. The leaves' sink pins fell from 1.23 to 0.32
mW and the leaves and branches from 10.27 to 5.17 mW, so the clock network
still fell by 4.0 mW.

4.3 Timing
----------

The gates' enables came out as the plan expected. No gating check was
among the worst paths, and the worst slack of each clock is listed in
section 5.

4.4 Utilization
---------------

The top's placed utilization fell from 48.4% to 46.8%, 392,660 um2 of cells
in 838,538 um2, because the gates removed 1,533 hold multiplexers. The
release keeps release 1.2's outline, floorplan and pins, so the floorplan
check fails its band of 50% +/- 2. Adding cells to reach the band is not
wanted, and a smaller outline is not this release. The item stays open in
the README and as the project's own row in ``tb/pending``. The command
takes one list of open items, and the locked ``tb/pending`` holds the
single row ``*``, which the project may narrow, so the row replaces it
(b978e0f).

5 Before and after
==================

The table below gives release 1.3 (SE2, flat on TE11) against release 1.4.
Slack is the command's, per clock group, in ns. Skew and insertion are flat
(``make flat-timing``) at the slow corner, then the fast corner.

=============================  ======================  ======================
Figure                         Release 1.3             Release 1.4
=============================  ======================  ======================
block power                    55.74 mW                43.47 mW
top clock network              12.57 mW, 1,378 cells   8.57 mW, 1,783 cells
clock gates in use             39                      86
balance delays                 151 cells, 1.40 mW      251 cells, 2.42 mW
setup / hold, top              +0.019 / +0.059         +0.003 / +0.051
setup / hold, flat, slow       +0.026 / +0.069         +0.042 / +0.123
setup / hold, flat, fast       +0.073 / +0.058         +0.077 / +0.035
skew, flat                     0.544 / 0.376           0.622 / 0.366
insertion, flat, slow          3.768 to 4.312          3.997 to 4.619
insertion, flat, fast          1.648 to 2.024          1.764 to 2.130
clock pin slew, typical        138.61 ps               139.05 ps
=============================  ======================  ======================

The worst slack of each group of paths, setup at the slow corner and hold
at the fast corner, is listed below from ``make clock-power`` (release 1.2's
SO33, which release 1.3 moved by at most 0.002 ns, against SO38).

============================  ================  ================
Group                         Release 1.3       Release 1.4
============================  ================  ================
core_clk                      +0.056 / +0.067   +0.003 / +0.051
core_clk to macros            +1.552 / +0.349   +0.312 / +0.177
core_clk to outputs           +1.805 / +0.214   +2.147 / +0.105
macro to macro                +1.063 / +0.986   +0.628 / +0.497
ring_rx_clk                   +3.326 / +0.139   +3.324 / +0.155
ring_rx_clk to macros         +6.018 / +0.111   +6.449 / +0.094
ring_tx_clk                   +0.799 / +0.065   +0.784 / +0.103
ring_tx_clk to macros         +1.921 / +0.158   +3.048 / +0.098
ring_tx_clk to outputs        +0.019 / +0.059   +0.037 / +0.123
cfg_clk                       +3.114 / +0.150   +3.258 / +0.149
============================  ================  ================

The thinnest margin is now core_clk's setup of +0.003 ns, on the read data
path from ``u_regs/request_address[1]`` to ``core_rdata[15]`` against its
7 ns crossing bound, which the command counts with core_clk. It had +0.160
ns in release 1.2. The transmit window, release 1.3's thinnest margin,
moved from +0.019 to +0.037 ns.

6 Not checked
=============

- The partition was not rebuilt. Its sign-off SO37 ran on release 1.2's
  database with release 1.4's sources, and its clock rule check passed on
  that database.
- The clock rule check trusts the router's taper marks. Where the router
  tapers is read from its source, and the shapes it marked were not
  measured against its taper boxes.
- The four-state check of every gate runs on the RTL only, with one reset
  at the start, so design review row G3 (a register port reset during a
  write in flight) is not exercised.
- The proof covers ``vct_regs`` alone. The gates of the other units rest on
  the bench, the review's co-simulation and the command's equivalence
  check.
- The power of the gated design was taken at the typical corner on the
  workload only, without glitches.
- TR1 was not carried beyond its partial sign-off, and TG2 was stopped in
  detailed routing.
