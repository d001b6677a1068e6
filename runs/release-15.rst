==============================================================
Release 1.5: five RTL faults mended and the top laid out again
==============================================================

Release 1.5 mends five faults of release 1.4's RTL at their causes: a
forwarded packet joined to a cut own packet, the master's endless wait on a
token newer than its pending sequence, sticky flags set by resets, a
ring_tx reset that cleared the core side of the drop buffer and of the own
packet FIFO inside a core cycle, and an abandon that cut the own block's
write-back short. All five units lie at the top, so the partition keeps its
database (PW3), which its flow rebuilds byte for byte, and the top is laid
out again from synthesis on release 1.2's floorplan, outline, pins, power
grid and spare plan.

1 Faults and mends
==================

Each fault is given with the rule it broke and the mend, in the order of
the issue that reported them.

==  =======================================  ==============================================
#   Fault                                    Mend
==  =======================================  ==============================================
1   The output register decided own or       ``vct_ring_rx`` keeps a forwarded-beat mark for
    forwarded beat by beat, so an own beat   each of the last eight rx buffer entries. With
    took the idle slot ahead of a forwarded  each read, ``vct_ring_tx`` registers the mark of
    header and the two left as one frame     the entry after the one it reads, sends no own
    (specification 5.1, 5.2)                 beat in the slot ahead of a forwarded frame and
                                             cuts an active own packet there
2   The master held token(X) with X newer    The master takes such a token as token(c) and
    than c while c's readout was pending,    serves c (specification 5.3). The ring model was
    and waited without end                   first made to reach the case and seen to fail
3   Ring and core resets cleared one side    The toggles pass a third stage, and the copy in
    of the event toggles only, and the       ``vct_regs`` follows them without a flag while a
    mismatch set STATUS bits 7 to 11         ring reset is seen and for four cycles after a
                                             core reset
4   The core side of ``vct_drop`` and        Each side is cleared asynchronously by its own
    ``vct_txq`` was cleared asynchronously   domain's reset only, and by the other at an edge
    by ``ring_tx_rst_n``, while registers    of its own clock after a synchronizer. Pointer
    that only ``core_rst_n`` resets sampled  synchronizers get a third stage, and the FIFO
    it                                       entries lose their reset
5   An abandon cleared ``readout_pending``,  The block is marked abandoned and never served,
    which stopped the reads of the own       its own part is still read, and
    block                                    ``readout_pending`` falls when the last own
                                             word is back
==  =======================================  ==============================================

The mark of mend 1 was first taken combinationally, with a timing bound of
its own. The flow's written SDC could not read back the cell names of that
bound (bracketed generate names), so the mark is registered with the read
and stays inside the rx buffer pointer's 2 ns bound (3816d56). The mark of
the next entry is written a ring clock before it is taken, because the
reader runs at least two entries behind the writer. After a lost
``ring_rx_clk`` edge it can be taken as it changes, which can cut one own
packet without need or let it run into the forwarded header.

2 Tests
=======

Each fault has a test in the function bench that fails on release 1.4's
RTL and passes on the mended RTL. The sign-off command runs at most twelve
runs, so the tests are phases of existing runs, and the reference model
writes their cases again. The cases of five runs changed, and every earlier
phase of each keeps its stimulus.

==  ================================  ==================================================
#   Run                               Failure on release 1.4's RTL
==  ================================  ==================================================
1   ``register_writes_mid_sequence``  36 of 37 phases: ``frame of 41 beats with header
                                      90 is longer than its type``, ``packet 98 c6 2f of
                                      36 beats never left whole``
2   ``token_recovery``                ``transmitted packets missing``, ``register 0x03
                                      reads 0000001a, expected 00000002``, watchdog
3   ``resets_alone``,                 ``00000802`` and ``00000082`` after ring_tx resets,
    ``core_reset_mid_sequence``,      ``00000400`` after a core reset, ``00000402`` after
    ``register_writes_mid_sequence``  a ring_tx reset
4   ``make reset-crossings``          29 crossing groups, the core side of ``vct_drop``
                                      and ``vct_txq`` into ``u_merge`` and ``u_xchg``
                                      among them
5   ``seq_boundary_late_token``       ``err_ready rose after 1312 write-back beats``,
                                      ``910 expected write-back beats missing``
==  ================================  ==================================================

The ring monitor of the bench now also fails on a frame longer than its
type and on a forwarded packet that does not leave whole at the
pass-through of the first one after a ring reset. The reporter and the
register host drive at falling clock edges instead of 1 and 2 ns after the
rising edge, which changes no sampled value and saves about 6 s of the 40 s
that all runs may take together. The three ``ring_rx_rst_n`` cases of
``resets_alone`` pass on release 1.4's RTL as well and are kept as checks of
the rule.

The bench does not run the second input of fault 2 (a core reset of the
master in mid-sequence), which needs two more sequences than the time
allows. ``rx_occupancy_error`` and ``drop_overflow`` are never raised ahead
of a reset, so for them the bench checks only that no reset sets them.

Fault 4 cannot be shown by a zero-delay simulation. The new check
``make reset-crossings`` elaborates the RTL with Yosys, traces the reset
pins into every register's asynchronous reset, and lists each register
whose source another reset can clear inside its cycle, with the first
stages of synchronizers left out. On release 1.4's RTL it finds the issue's
crossings. On the mended RTL it finds 27 groups: 18 with a written reason,
and 9 marked open, which every run reports. The open groups are the
register handshake's request word against ``cfg_rst_n`` and ``core_rst_n``
(design review G3), and the rx buffer reader (``read_valid`` and the new
``forward_next``) into the ``ring_tx`` serializer against
``ring_rx_rst_n``. They are not mended in this release.
``make reset-crossings-selftest`` sees the check fail on a planted
crossing, on a stale allowance, on an incomplete one and on a missing file.

The command's function checks on the mended RTL gave the figures below.

=====================  ===========  ===========
Check                  Release 1.4  Release 1.5
=====================  ===========  ===========
bench                  18 items     18 items
lines / branches       99.46/99.01  99.48/99.05
mutants, all           28 of 30     28 of 30
mutants, control       19 of 20     19 of 20
=====================  ===========  ===========

The survivors are 13, 23 and 107 of this draw (specification, section 9.3).

3 Ring model
============

``ring_message`` now starts at power-up with no report taken, so the host
may create the first token before any symbol 0, and a chip's current
sequence reads 0 after power-up and after a core reset. Sequence numbers
wrap modulo 8 and the host sends two sequences, 7 and 0. With release
1.4's master rule the model failed "every chip reaches the last sequence"
and "the token returns to the master" (5,634,235 states, 102 s, commit
1df91c3). With the new rule it passes with 6,038,271 states in 89 to 94 s
on 8 threads, and ``tx_router`` is unchanged (counterexample C9,
specification 9.1).

4 Layout
========

4.1 TG4: the mended top
-----------------------

TG4 rebuilt the top from synthesis on release 1.4's flow, in 57 minutes on
eight threads. Global routing had no overflow and detailed routing ended
with no violation. The new registers raise the placed utilization from
46.8% to 47.6%. The partition was rebuilt from its committed flow in this
session, and its DEF equals PW3's.

The top's sign-off SO49 on TG4 failed ``slack`` on one item, which the
flow's own reports had not shown::

    fail output_hold/func/slow_1p08V_125C: -0.021866 ns (at least 0),
      u_ring_tx/output_data[7]$_DFF_PN0_/Q to ring_tx_data[7]

The tree builder had spread the nine transmit registers over several
leaves, and the forwarded clock's inverter had joined the leaf with three
of them. Bit 7's register was clocked 0.31 ns before the inverter at the
slow corner, so its data left early against the forwarded falling edge,
while the window's setup side kept 0.129 ns. ``make flat-timing`` on TG4
also found one hold miss of 0.008 ns at the slow corner, from
``err_data[18]`` to ``u_err_rx/hold_data[18]``, a path that the ECO had
repaired to +0.05 ns with the partition as its Liberty view. In flat
timing the partitions' earliest leaves set the input port budget, which
moves the input ports' hold by up to 0.06 ns. SO49 was stopped during its
DRC once both causes were known.

4.2 TG5
-------

Two flow changes went into TG5, which restarted from TG4's placement:

* the clock step builds two copies of the leaf that clocks most transmit
  registers, fed from that leaf's input beside the register column, and
  hangs the nine registers and the inverter on them, five and five
  (8acb8ba);
* the ECO repairs hold with a margin of 0.1 ns instead of 0.05 ns, which
  added 86 hold buffers (12fedb9).

The changes moved the figures as follows.

======================================  ==================  ==================
Figure                                  TG4                 TG5
======================================  ==================  ==================
transmit window hold, slow corner       -0.022 ns           +0.162 ns
transmit window setup, slow corner      +0.129 ns           +0.092 ns
transmit bits to forwarded edge, slow   -0.219 to -0.094    -0.126 to -0.070
flat hold, slow / fast corner           -0.008 / +0.030     +0.165 / +0.063
top worst setup (partition as view)     +0.110 ns           +0.087 ns
block power, typical corner             -                   44.03 mW
top clock network power                 -                   8.90 mW
placed utilization                      47.6%               47.6%
======================================  ==================  ==================

The setup and hold figures of TG5 come from the command's partial runs of
slack, clocks, electrical, power, size, placement and routing on TG5 (all
passed), and the flat figures from ``make flat-timing`` in ``make
handoff``. The read path from ``request_address`` to ``core_rdata``, which
kept +0.003 ns in release 1.4, is no longer among the thinnest paths. The
block's power rose by 0.56 mW and the clock network's by 0.33 mW, with the
86 hold buffers and the new registers in the layout; the power was not
split further.

5 Sign-off and full run
=======================

SO48 signed off the partition on its database as rebuilt in this session,
which equals PW3, at dd2481d (SIGNOFF PASS, 29 checks; the lock check was
not applicable in the working copy it ran from).

M10, ``make signoff`` in a clean clone of e48c74c with an empty build
folder, took 134 minutes beside other runs. It rebuilt the partition's DEF
as PW3's and the top's final DEF and netlist byte for byte as TG5's, and
wrote hand-off views equal to those committed from TG5 at 2a9629d. SO50
gave SIGNOFF PASS for the partition (30 checks). SO51, the top, passed 30
checks and failed two, since e48c74c still held TG4's views and release
1.4's run table rows::

    FAIL  rebuilt      0 of 8 items passed
    FAIL  record       15 of 18 items passed
            fail cell_area_um2: 4.5766e+05, recorded as 4.484e+05 (within 8.97e+03)

The rows written from TG5 at f767aca equal SO51's figures. The own checks
of M10 passed but four, so make ended with exit 2::

    FAIL  utilization            47.6% (20469 cells, 399451 um2 in 838538 um2), placed, target 50% +/- 2
    STRICT ANTENNA FAIL top: 25 markers on 2 gates, largest ratio 200.4
    CLOCK NDR FAIL: 1 violations      (top; partition PASS, 133 markers)
    RESET CROSSINGS ERROR stale allowance scripts/reset_crossings.allow:64: u_ring_tx.read_pointer u_ring_tx ring_rx_rst_n

The reset crossing allowance at e48c74c still named the marks and the read
pointer, which the registered mark no longer lets reach the serializer. It
lists ``forward_next`` from 1fc0043 on, and ``make reset-crossings``
passes at f767aca. The two antenna gates lie at (1353.7, 115.2) and
(1461.6, 236.4) um in the south strip, at ratios of 200.2 and 200.4. The
command's antenna check and the router's pass them, and they are left
open in this release. The clock rule marker lies on a Metal2 wire of
``clknet_0_u_err_rx/upd_clock`` drawn with the rule, against a wire of the
same net, at (2241.7, 201.5) um, and is left open too. Scan flush, EM, IR
sum, flat timing, the abstract check, the four-state checks, the proof
and every self-test passed.

A CI dry run of ``.ci/run`` in a fresh clone of 60d533d with an empty home
folder failed in ``make reset-crossings`` on the same stale allowance after
9 minutes. At 1fc0043 it passed in 12 minutes on four cores beside M10.

The release runs read M10's build from a clone checked out at f767aca.
SO52 gave SIGNOFF PASS for the partition (31 checks, both planted faults
caught). SO53, the top, passed 32 checks, the lock, ``rebuilt`` and
``record`` among them, and failed ``faults`` with 11 of 13 caught::

    fail abstract_check_stale_view: the command exited with 0 and did not print 'ABSTRACT CHECK FAIL'
    error strict_antenna_gate: the command fails without the fault: make: *** [mk/antenna.mk:55: strict-antenna-top] Error 1

The stricter antenna deck fails without its fault on the two open gates.
The stale view of the abstract check's fault was written again by make
before the check ran, since the clone's sources were newer than M10's
build, so the planted arc never reached the check (its log shows
``write_liberty.tcl`` and then ``ABSTRACT CHECK PASS``). The same fault was
caught in SO47, where the sources were older than the build. SO54, the
top's sign-off without ``--release`` on the same build at f767aca, was
stopped in its DRC at the end of the session with 28 checks passed, lock
and rebuilt among them. SO53 had passed DRC, levels, goals and record on
the same build and commit. The top of release 1.5 was therefore not signed
off in that session; section 6 gives the runs that signed it off.

6 TG6: antenna margin and the clock rule check
==============================================

6.1 Antenna margin
------------------

The router's antenna checker gave the two gates of section 5
cumulative ratios of 199.78 (``u_stage0/wire5031/A``, net ``net5031``)
and 199.29 (``u_regs/shadow[3].u_clock_gate/u_cell/SCE``, net
``u_regs/net3531``) on Metal3, against 200. The stricter deck read them at
200.37 and 200.20. Its lines show the difference: it counts the Metal1 of
the gate's own pin (ratios 0.59 and 1.03), which the checker leaves out.
The router repairs only ratios over a limit. Its margin option
(``repair_antennas -ratio_margin``) scales the partial ratios alone, and
the kit sets only cumulative ratios on the metal layers, so the margin of
20% in the route step never reached these gates. On TG5, five standard
cell gates and three partition input pins lay between 190 and 200 by the
checker. Behind each partition input stands the partition's own diode,
which the stricter deck sees in the top's GDS, and it found no marker
there.

The top's ECO now reads the checker's full report of the routed database
after its own routing and antenna repair, puts a diode beside every
standard cell gate whose cumulative ratio on a metal layer lies within 5%
of its limit, legalises the diodes alone, and routes those nets again
(eaa12df). A margin of 5% is about ten times the Metal1 that the checker
leaves out. The partition's ECO is unchanged.

TG6 reran the top's ECO and finishing from TG5's routed database. The
ECO's first routing gave the same 6 router violations and 10 diodes as
TG5's. The new step then found five gates and gave each a diode::

    [INFO FLW-0198] u_err_rx/wire5540/A at 195.82 of 200.00 on Metal3: diode antenna_margin_0
    [INFO FLW-0198] hold7144/A at 193.79 of 200.00 on Metal3: diode antenna_margin_1
    [INFO FLW-0198] u_regs/shadow\[3\].u_clock_gate/u_cell/SCE at 199.29 of 200.00 on Metal3: diode antenna_margin_2
    [INFO FLW-0198] u_stage0/wire5031/A at 199.78 of 200.00 on Metal3: diode antenna_margin_3
    [INFO FLW-0198] u_ring_tx/_596_/A at 190.33 of 200.00 on Metal3: diode antenna_margin_4

The router rerouted the five nets with 0 violations, and no gate was left
within 5% of a limit. ``make strict-antenna-top`` on TG6's GDS then found
0 markers (STRICT ANTENNA PASS top), against 25 markers on two gates on
TG5.

6.2 Clock rule check
--------------------

The one marker of section 5 lies in a notch of
``clknet_0_u_err_rx/upd_clock`` at (2241.7, 201.5) um: a Metal2 wire drawn
with the rule
(x 2241.50 to 2241.70 um) turns into a tapered jog and a tapered wire 0.28
um to its east (x 2241.98 to 2242.18 um), and the router's spacing with the
rule applied finds the two too close. The marker names that net alone. The
rule's spacing keeps other nets off the clock, and two shapes of one net
couple nothing. The kit's spacing between them is the command's DRC to
judge, and it is met (0.28 um against 0.21 um). ``make clock-ndr`` now
counts a marker whose only source is the rule net itself apart, with a
note line (0220117). The planted tie cell beside a clock wire is still
caught (``CLOCK NDR FAULT CAUGHT: clock_ndr_fault_tie``), and the
partition passes as before with 108 markers on tapered shapes and 25 on
cell pins. On TG6 the top passes::

    CLOCK NDR markers: 747 with the rules, 0 at the kit's spacing, 273 nets with a rule
    CLOCK NDR note: 619 markers on tapered shapes and 127 on cell pins of their own net
    CLOCK NDR note: 1 markers between shapes of their own net alone
    CLOCK NDR PASS: 0 violations

6.3 Figures
-----------

TG6 differs from TG5 by the five diodes and the five rerouted nets. The
command's partial run SO56 on TG6 (bench, size, placement, routing, power,
slack, constrained, exceptions, clocks, electrical) passed every check it
ran, and its figures are the run table's rows from eb926bf.

=============================  ==============  ==============
Figure                         TG5 (SO51)      TG6 (SO56)
=============================  ==============  ==============
setup / hold slack, top        +0.0869 /       +0.0869 /
                               +0.0894 ns      +0.0895 ns
block power, typical corner    44.0253 mW      44.0254 mW
standard cell area             457,664 um2     457,691 um2
wire length                    1,969,567 um    1,969,526 um
timed endpoints                22,330          22,331
=============================  ==============  ==============

Flat timing in ``make handoff`` on TG6 gives the same summary as on TG5
(setup and hold +0.092 / +0.165 ns slow and +0.098 / +0.063 ns fast, skew
0.622 and 0.408 ns); two path slacks moved by 0.001 ns. The hand-off views
were written again from TG6 (d6837ff). The first clock-to-output entries
of the top's views are unchanged.

6.4 Release runs on TG6
-----------------------

The release runs on TG6 read the build that the ECO and ``make handoff``
wrote in the working copy, without a full ``make signoff`` before them,
and the first two failed on that:

* SO55, the partition with ``--release`` at eaa12df, passed 30 checks and
  failed ``faults`` with 1 of 2: the EM fault's clean run stopped with
  ``EM FAIL no supply currents ... run the level's sign-off first``. The
  planted faults run in a copy of the project that holds only the
  reports of the sign-off runs, and the EM check reads the supply currents
  that ``make em-part`` copies out of a run's folder into the checks'
  own. ``make signoff`` does this before any release run; here no run had.
  After ``make em-part`` on SO55's currents, SO57 at eb926bf gave SIGNOFF
  PASS with 31 checks and both faults caught.
* SO58, the top with ``--release`` at eb926bf into ``build/signoff/vct``,
  passed 32 checks, lock, rebuilt, DRC, LVS, levels, goals and record
  among them, and failed ``faults`` with 11 of 13. Both the stricter
  antenna deck's fault and the abstract check's stale view were caught
  this time. The clean runs of the IR sum and EM faults failed, for the
  same cause as SO55 and because the run had emptied
  ``build/signoff/vct``, whose report the IR sum reads::

      error ir_sum_vdd: the command fails without the fault: make: *** [mk/checks.mk:73: ir-sum] Error 1
      error em_top_rail: the command fails without the fault: make: *** [mk/checks.mk:49: build/checks/em/vct/VDD.current.csv] Error 1

  The README names ``build/release/NAME`` as the release runs' folder for
  this reason. ``make em-top ir-sum`` on SO58's report then passed (EM
  worst ratio 0.335, IR sum 0.2485% on VSS), and SO60 ran the top's
  release run again into ``build/release/vct``.

SO60 gave SIGNOFF PASS for the top: 33 checks passed, lock, rebuilt, DRC,
LVS, levels, goals and record among them, ``frozen`` not applicable, and
all 13 planted faults caught, the stricter antenna deck's gate and the
abstract check's stale view among them. Its figures equal SO56's: setup
+0.0869 ns, hold +0.0895 ns, transmit window setup +0.092 ns and hold
+0.162 ns at the slow corner, block power 44.03 mW with 8.90 mW in the top's
clock network, static drop 0.111%, clock pin slew 141.46 ps, coverage
99.48% / 99.05%, mutants 28 of 30 and 19 of 20.

6.5 Full run M11
----------------

M11, ``make signoff`` in a clean clone of eb926bf with an empty build
folder, took 129 minutes beside the release runs on other cores. It rebuilt
the partition's DEF byte for byte as PW3's, and the top's final DEF and
netlist and the hand-off's Liberty views, LEF, SDC and flat timing reports
byte for byte as TG6's. The GDS and SPEF of the hand-off differ in their
digests and not in their sizes. SO59 gave SIGNOFF PASS for the partition
(30 checks) and SO61 for the top (32 checks, lock, rebuilt and record among
them; faults are for the release runs). Every own check passed but the top
floorplan check on the placed utilization of 47.6%, so make ended with
exit 2::

    STRICT ANTENNA PASS part: 0 markers
    STRICT ANTENNA PASS top: 0 markers
    CLOCK NDR PASS: 0 violations      (partition and top)
    CLOCK NDR FAULT CAUGHT: clock_ndr_fault_tie
    RESET CROSSINGS OPEN 9 groups, not mended, listed in scripts/reset_crossings.allow
    EM PASS worst ratio 0.581 (partition), 0.335 (top)
    IR SUM PASS worst rail VSS, 0.2485 % over the levels, limit 3 %
    FAIL  utilization            47.6% (20469 cells, 399451 um2 in 838538 um2), placed, target 50% +/- 2

The clock power analysis of M11 gives the top's clock network 8.898 mW in
1,792 cells (TG5: 8.90 mW). A dry run of ``.ci/run`` in a fresh clone of
eb926bf with an empty home folder passed in 11 minutes on four cores.

7 Not checked
=============

* The bench does not run a core reset of the master in mid-sequence
  followed by a sequence newer than the returned token, the second input of
  fault 2. The ring model covers it.
* The forwarded-beat mark after a lost ``ring_rx_clk`` edge is not
  simulated. The cycle model of the transmit pipeline does not model the
  marks.
* The nine open reset crossing groups are not mended, and no simulation
  puts a reset edge on a sampling edge. Two of them, ``read_valid`` and
  ``forward_next`` into the ``ring_tx`` serializer against
  ``ring_rx_rst_n``, have the cause of fault 4, and ``forward_next`` came
  with the mend of fault 1.
* The density of the layout is not checked, as in earlier releases.
