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
the same build and commit. The top of release 1.5 is therefore not signed
off in this session.

6 Not checked
=============

* The bench does not run a core reset of the master in mid-sequence
  followed by a sequence newer than the returned token, the second input of
  fault 2. The ring model covers it.
* The forwarded-beat mark after a lost ``ring_rx_clk`` edge is not
  simulated. The cycle model of the transmit pipeline does not model the
  marks.
* The nine open reset crossing groups are not mended, and no simulation
  puts a reset edge on a sampling edge.
* The density of the layout is not checked, as in earlier releases.
