========================================================
Release 1.1: antenna repair and spare cells as an ECO
========================================================

Release 1.1 changes the base layers of both levels once more before
tape-out, as an ECO on release 1.0's routed databases. The frozen design's
RTL, constraints and flow scripts are unchanged, so ``make`` still builds
release 1.0's layouts. The ECO is a scripted stage (``eco/``, ``make
eco11``) that copies each level's ``6_final`` database into the ORFS
variant ``eco`` and writes that variant's ``6_1_fill``, which the stock
finishing steps take to ``6_final`` and its GDS. The stage runs of
sections 2 to 4 used the databases of M2's build (release 1.0, commit
8be125f) and the working tree before commit 9808b0b, or a commit named
with them. The full runs of section 5 started from fresh clones with empty
build folders.

1 Cause of the four antenna gates
=================================

The kit's stricter antenna deck (a diode counts only where the gate's own
lower metal joins it) found four gates over the ratio of 200 on the top's
GDS of release 1.0 (records top-08, section 7, and release-10, section 5).
Read against the routed databases, two faults of the flow explain them.

- The partition's diode of each input was placed before global routing,
  beside the input's first load. The repair on the routed database then
  put hold buffers between the pin and that load, at the pins, so the
  diodes of ``rd_addr[0]``, ``rd_addr[1]`` and ``rd_part[1]`` stand up to
  100 um from the gates they were meant for. The top's diode of each of
  these inputs stands 34 um south of the pin, off the pin's line, and the
  router joined it to the net with a 16 um Metal5 stub. At the Metal4 step
  the gate sees 88 um of the top's Metal4 and no diode.
- The router's antenna check knows no gate behind an input of a hardened
  block: the partition's abstract carries no antenna figures, and the SRAM's
  LEF leaves out the macro's own wire behind its pin. The check therefore
  passed ``A_ADDR[5]`` of the rx buffer, whose net runs 180 um from
  ``u_rx_buffer/wire2583`` and had no diode.

Given the gate area of the smallest gate behind each partition input (a
hold delay cell, 0.1092 um2) and the SRAM's own figure (0.20085 um2), the
router's check (``check_antennas``) read the four nets at 0.71 to 0.90 of
its limit on release 1.0, where the deck read 1.10 to 1.33. The difference
is the wire inside the blocks, which the abstracts do not show. With half
those gate areas the check flagged eight nets of release 1.0, the four
above and four more inputs of ``u_part3`` and ``u_part2``. They are listed
below with the check's ratio to its limit on release 1.0 and the deck's
ratio before and after the ECO.

=====================================  ===========  ==========  ==========
Input                                  Check/limit  Deck, 1.0   Deck, 1.1
=====================================  ===========  ==========  ==========
``u_part3/rd_part[1]``                 1.774        231.5       under 20
``u_part3/rd_addr[1]``                 1.672        265.6       102.9
``u_part3/rd_addr[3]``                 1.645        21.2        23.0
``u_part2/upd_data[6]``                1.518        under 20    under 20
``u_part3/rd_addr[5]``                 1.457        146.2       61.7
``u_part3/rd_addr[0]``                 1.425        220.3       139.7
``u_part3/rd_addr[6]``                 1.309        under 20    under 20
``u_rx_buffer/u_macro/A_ADDR[5]``      1.793        246.6       87.3
=====================================  ===========  ==========  ==========

The deck's columns give the largest cumulative ratio (Ant.b, any layer) at
each input's gate, the hold buffer behind the pin or the SRAM's input,
from one run of the stricter deck with its Ant.b limit lowered to 20,
outside the project, on the top GDS of release 1.0 and of release 1.1 as
M3 and M4 built it (section 5). "Under 20" means that the gate carried no
such marker. The four gates over 200 in release 1.0 lie under 140 in
release 1.1.

2 First tries
=============

The first ECO of the partition (PE1) put a diode beside each gate of its
60 inputs. The rows at the pins hold about 2 um of fill each (97% used), so
the legaliser moved all 58 new diodes 130 um or more away, where they
would protect nothing, and the script took them out again. Their sites
stayed marked in the placer's grid of that session, so the fill left gaps
there, and the command's DRC of PE1 (SO15, stopped after it) failed NW.b
and pSD.k at four and one places beside them. SO15 also showed that ``frozen`` counts no fill
cell, so ``FILLER_*`` left the exception list. The partition's ECO now adds
spare cells only (PE2).

The first ECO of the top (TE1) put a diode in line with every input pin of
the partitions and the SRAMs just outside the macro's halo, and one beside
every gate that a partition output drives with no diode within 10 um. A
fault of the script treated only every second macro of each kind (the
loop read pairs from a plain list), so ``u_part1``, ``u_part3`` and the rx
buffer got 480 diodes between them. The stricter deck then found the four
gates of release 1.0 gone and two new ones, on inputs whose nets the ECO
had routed again from scratch::

    gate       x um       y um     ratio  markers  categories
       1    3603.09     258.82    457.45       10  Ant.b_Metal3 Ant.b_Metal4 ...
       2    1758.45     258.82    205.14        8  Ant.b_Metal4 Ant.b_Metal5 ...
    STRICT ANTENNA FAIL top: 18 markers on 2 gates, largest ratio 457.5

The diode of ``u_part3/upd_data[20]`` (gate 1) stood 33 um west of its pin
after legalisation, and the new route joined it above Metal3. A diode at
each pin does not hold as long as the router picks the layers that join it,
and a net routed again from scratch can come out worse than before.

3 The ECO
=========

The top's ECO (TE2) lets the router's own check and repair treat each net
as it is built. The session gives every input of the partitions and of the
ring SRAMs half the gate area behind it (0.0546 and 0.100425 um2), which
only that session sees, so that the check allows for as much wire again
inside the block. After the spares are routed, the check flags the eight
nets of section 1, ``repair_antennas`` puts a diode on each, and the router
routes them again::

    [INFO FLW-0306] vct_part: 59 inputs at a gate area of 0.0546 um2
    [INFO FLW-0306] RM_IHPSG13_2P_256x32_c2_bm_bist: 304 inputs at a gate area of 0.100425 um2
    [INFO ANT-0002] Found 8 net violations.
    [INFO FLW-0324] 286 cells added
    [INFO FLW-0325] 143 nets rerouted
    [INFO GRT-0012] Found 8 antenna violations.
    [INFO GRT-0015] Inserted 8 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Every other input of a hardened block keeps the wire that the check passes
with half its gate area, and the nets of the partitions' outputs keep
theirs, since the stricter deck finds none of them over the limit. The
diodes of ``u_part3`` stand in the east region, 93 to 102 um from the
pins, and the router joins them below the layers that collect the charge.

Spare cells: five groups of eleven in the partition and thirteen at the
top, each spare with its own tie cell (specification, section 6.3). The
partition's ECO adds 110 cells and the top's 286 and the eight diodes.

The stricter deck on the ECO's GDS, ``make strict-antenna`` (KLayout on
one core, 69 s for the partition and about 9 minutes for the top)::

    STRICT ANTENNA PASS part: 0 markers
    STRICT ANTENNA PASS top: 0 markers

and on release 1.0's top GDS, the fault that the top's release run
plants::

    STRICT ANTENNA FAIL top: 34 markers on 4 gates, largest ratio 265.6

4 Sign-off on the stage build
=============================

Each level's ECO has a sign-off configuration of its own,
``signoff/vct_part_eco.toml`` and ``signoff/vct_eco.toml``, which includes
the same locked limits file as release 1.0's and shares the rest of its
settings with it (``signoff/*.common.toml``). Its ``[frozen]`` table starts
from release 1.0's final database and keeps ports, pins, pin order,
outline, placement, clock tree and logic, with ``spare_*`` excepted. Its
goals hold the cells added and the nets rerouted to what the ECO plan
derives (specification, section 6.3): 110 cells and 165 nets in the
partition, 294 cells and 453 nets at the top.

The partition's ECO (PE2) gave, in SO17 (with ``--record``)::

    PASS  frozen       8 of 8 items passed, 38 s
            note: clock_tree: frozen.except allows 15 changes
            note: logic: frozen.except allows 10 changes
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vct_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.2928 ns and hold +0.0740 ns (release 1.0: +0.3017 and
+0.0739 ns), 110 cells added, none moved, removed or resized, and 134 nets
rerouted. SO16 had held the rerouted nets to the 55 tie nets alone and
failed there. The release run SO18 gave SIGNOFF PASS with 32 checks and
both planted faults caught.

The top's ECO (TE2) gave, in SO10 (with ``--record``), every check but
one::

    PASS  rebuilt      8 of 8 items passed, 0 s
    FAIL  frozen       7 of 8 items passed, 111 s
            fail listed: 1 frozen.except names that match no change: eco_diode_*
    PASS  drc          3 of 3 items passed, 1911 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL vct_eco (not signed off): 31 passed; failed: frozen; not applicable: faults, record

with setup +0.0460 ns and hold +0.0805 ns (release 1.0: +0.0465 and
+0.0807 ns), a standard-cell area of 481,583 um2, 286 cells added (the
diodes do not count as logic), none moved, removed or resized, and 370
nets rerouted. The exception named
the diodes of TE1, which TE2 does not add, and ``frozen`` counts no
antenna diode as a change of logic, so the configuration now excepts the
spares alone. The release run SO11 on the corrected configuration passed
every check but two, both for want of files that SO10 had not yet
written when it started: the fault ``ir_sum_vdd`` found no clean
``ir-sum`` (SO10's report was missing), and ``record`` found no row of
``vct_eco``. The other eleven faults were caught, the stricter deck's on
release 1.0's top GDS among them::

    PASS  frozen       8 of 8 items passed, 147 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR faults       11 of 12 items passed, 823 s
            error ir_sum_vdd: the command fails without the fault
    ERROR record       0 of 1 items passed, 0 s

The own checks on PE2 and TE2 all passed, ``ir-sum`` on the reports of
SO17 and SO10:

===================================  =============================================
Check                                Result
===================================  =============================================
flat timing, slow corner             setup +0.048 ns, hold +0.136 ns, skew 0.627 ns
flat timing, fast corner             setup +0.074 ns, hold +0.061 ns, skew 0.507 ns
receive lane skew                    +0.102 to +0.185 ns slow, +0.032 to +0.055 ns fast
abstract against flat timing         668 rows within 0.020 ns at both corners and modes
scan flush                           981 registers, 10 spares left off; 5 chains at the top
EM                                   0.769 partition, 0.884 top
static drop of both levels added     0.342% on VSS (partition 0.167%, top 0.175%)
stricter antenna deck                0 markers at both levels
top floorplan, final                 57.4% (481,583 um2), channels 20.16 um
===================================  =============================================

5 Full sign-off runs
====================

``make signoff`` ran in a fresh clone of commit e1bed3d with an empty build
folder (M3), from 20:07 to 21:35 (88 minutes on the fifteen cores). It
rebuilt release 1.0 (final netlist and DEF of both levels byte for byte
those of M2), ran both ECOs, signed off all four configurations, wrote the
hand-off and ran every own check, and exited with 2 for one item::

    SIGNOFF PASS vct_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vct_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vct: 31 passed; not applicable: frozen, rebuilt, faults
    FAIL  rebuilt      1 of 8 items passed, 0 s
    SIGNOFF FAIL vct_eco (not signed off): 32 passed; failed: rebuilt; not applicable: faults

The committed hand-off views were those of TE2, and M3's top differs from
TE2. TE2's script measured the distance to a group's anchor in microns,
the committed one in database units, as PE2's did, so that the tie
between two cells broke the other way and the group ``strip5`` stands
7.56 um higher (132.30 against 124.74 um). The router's check then found
a second diode needed on ``u_part3/rd_addr[3]`` after the first round, so
M3's top carries nine new diodes. The partition's ECO of M3 is byte for
byte PE2. Its flat timing differs from TE2's by at most 0.003 ns, which the
text comparison of the flat timing reports does not allow. The views of M3
were committed at a80e442 (only the views and documents changed).

The own checks of M3, all passing (the two self-tests fail on their planted
inputs, as they must):

===================================  ==================================================
Check                                Result
===================================  ==================================================
flat timing, slow corner             setup +0.048 ns, hold +0.136 ns, skew 0.625 ns,
                                     insertion 3.413 to 4.038 ns
flat timing, fast corner             setup +0.074 ns, hold +0.061 ns, skew 0.507 ns,
                                     insertion 1.484 to 1.991 ns
receive lanes                        +0.101 to +0.184 ns slow, +0.031 to +0.055 ns fast
transmit bits to forwarded edge      -0.088 to -0.060 ns slow, -0.037 to -0.026 ns fast
abstract against flat timing         668 rows within 0.020 ns, both corners and modes
scan flush                           981 registers; five chains at the top
EM                                   0.769 partition, 0.884 top
static drop of both levels added     0.342% on VSS
TopMetal2 spacing, edge areas        pass
top floorplan, final                 57.4% (481,589 um2)
stricter antenna deck                0 markers at both levels
===================================  ==================================================

The sign-off figures of M3's ECO runs: partition setup +0.2927 ns, hold
+0.0740 ns, 110 cells added and 134 nets rerouted; top setup +0.0463 ns,
hold +0.0806 ns, 286 cells added and 375 nets rerouted, DRC 2,005 s.

``make signoff`` then ran in a fresh clone of a80e442 with an empty build
folder (M4), from 21:46 to 23:14 (88 minutes), and exited with 0. Its four
layouts are byte for byte those of M3 in final netlist and DEF, and its
hand-off views equal the committed ones::

    SIGNOFF PASS vct_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vct_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vct: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS vct_eco: 33 passed; not applicable: faults
    STRICT ANTENNA PASS part: 0 markers
    STRICT ANTENNA PASS top: 0 markers
    EM PASS worst ratio 0.769, VSS Metal1 at (670.4150, 207.9000), line 18858
    EM PASS worst ratio 0.884, VSS Metal1 at (1832.1900, 238.1400), line 54581
    IR SUM PASS worst rail VSS, 0.3420 % over the levels, limit 3 %

with the own checks' figures of M3 above and the sign-off figures of M3's
runs (the top's DRC took 1,908 s). The release runs ran at a80e442 on
M3's build, while M4 ran::

    SIGNOFF PASS vct_part_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS vct_eco: 34 passed

The top's release run (SO14) caught all twelve planted faults, the
stricter deck's on release 1.0's top GDS among them, in 1,116 s.

6 Flow change for a derivative
==============================

A derivative that runs the flow again must not bring the fault back. The
flow needs two changes, which release 1.0's scripts do not carry, since
they must rebuild its layouts unchanged:

- the partition's input diodes are placed after the repair on the routed
  database, beside the gate that the pin drives at that point, with room
  kept for them in the rows at the pins;
- the top gives every hardened input a gate area before its first global
  route (``set_input_gate_area`` of ``eco/common.tcl``, half the smallest
  gate behind the pin), so that the router's antenna repair sees them, and
  drops its own diodes beside the partitions' pins.

7 Not checked
=============

The partition's 60 input gates have no diode inside the partition, where
the rows leave no room; the top's wire to each of them passes the router's
check with half their gate area, and the stricter deck on the merged GDS.
The spares are not on any scan chain and are not tested. Density is not
checked, as in release 1.0.
