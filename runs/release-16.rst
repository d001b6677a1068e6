=========================================================================
Release 1.6: repeated sequence numbers, test_mode pulses, reset crossings
=========================================================================

Release 1.6 mends three faults left in release 1.5's RTL: a pending
sequence that carries the number a chip served last, which no token could
end; a short core or ring_tx reset pulse in ``test_mode`` that cleared
only one side of the own packet FIFO or of the drop buffer; and nine reset
crossing groups that release 1.5 had listed as open. All changed units lie
at the top, so the partition keeps PW3, and the top is laid out again from
synthesis on release 1.2's floorplan, outline, pins, power grid and spare
plan (TG7).

1 Faults and mends
==================

The faults are given in the order of the issue that reported them.

==  =======================================  ==============================================
#   Fault                                    Mend
==  =======================================  ==============================================
1   A master whose pending sequence c        Any chip that passes token(c) while the
    carried the number it served last        readout of c is pending and c is the sequence
    refused every token(c) and passed it     it served last abandons that block, as it does
    for ever; the other chips, pending on    for a newer token (specification 5.3). The
    the same number, did likewise            ring model was first made to fail on it
2   A core reset pulse in ``test_mode``      In ``test_mode`` each side that the other
    shorter than a ring clock cleared the    domain's reset clears through a synchronizer
    FIFO's core side only, and its ring      also takes that reset pin into its
    side read 31 stale entries again         asynchronous reset: both sides of the own
                                             packet FIFO, the drop buffer's core side, the
                                             rx buffer reader and the STATUS event mask
3   Nine crossing groups: the register       The request word has no reset and is held
    port's request word against              until the request has been low for two
    ``cfg_rst_n`` and ``core_rst_n``, and    ``cfg_clk`` edges, and a core reset clears the
    the rx buffer reader's ``read_valid``    host side at a ``cfg_clk`` edge. The reader is
    and ``forward_next`` against             reset asynchronously by ``ring_tx_rst_n`` only
    ``ring_rx_rst_n``                        and cleared by ``ring_rx_rst_n`` at a
                                             ``ring_tx_clk`` edge after a synchronizer
==  =======================================  ==============================================

The first form of mend 1 gave up the block on the master only (731b35d).
The model passed it, but a chip that is not the master then kept the
repeated sequence pending until a newer token came, which only follows the
master's serve of the next sequence, so that chip lost the next sequence
too. The rule now holds on every chip (791ae4e).

Mend 3 took ``forward_next`` off the receiver's asynchronous reset, and
the reset crossing check then found it sampling the forward marks of
``vct_ring_rx``, which that reset cleared at once while the reader still
took entries for up to four ring clocks. A forwarded header among those
entries would then have met a mark of 0 and joined an own packet. The
marks now have no reset, like the buffer entries they describe, so the
reader sees the true marks of the entries that it takes before it stops.
The check lists seven new groups, the capture and drop decode registers
into the marks, with that reason: only the entry that the reset meets in
its write cycle can hold a wrong mark, as it can hold a wrong beat.

2 Tests
=======

Each fault has a test that fails on the RTL before its mend. The command
allows at most twelve bench runs, taking under 40 s together, so the bench
tests are phases of existing runs, and the reference model writes their
cases again. The cases of three runs changed, and every earlier phase keeps
its stimulus.

==  ================================  ==================================================
#   Run                               Failure before the mend
==  ================================  ==================================================
1   ``token_recovery`` (master)       on 812d4e5: ``own packet e4 00 e4 not expected,
                                      expected a4 01 00``, ``err_ready still low 2500
                                      cycles after the write-back check began``,
                                      watchdog
1   ``seq_boundary_late_token``       on 731b35d: ``err_ready still low 1500 cycles``,
    (chip that is not the master)     ``reports not taken in time``, ``register 0x08
                                      reads 80013f80, expected 80010081``
2   ``core_reset_pulse_test_mode``    on 812d4e5: ``ring_tx frame in a quiet window``,
                                      ``own data packet 84 63 ff while another chip
                                      holds the token``, and after the ring_tx pulse
                                      ``register 0x03 reads 00002000, expected
                                      00000000``
3   ``make reset-crossings``          on 812d4e5 with the nine groups struck from the
                                      allowance: each of them reported as not allowed
==  ================================  ==================================================

Each folded phase was first written as a run of its own and seen to fail
and pass there (4b0d1d0, bdf9425). The twelve runs took 37.5 and 37.9 s
together in two runs of ``make bench`` on three loaded cores, against 37.5
to 40.1 s for release 1.5's runs in the same conditions, so the 40 s of the
command stand only with little margin. The "next sequence served whole"
phases of the separate runs were dropped in the folding, because the same
runs already serve a sequence after the same kind of event.

3 Ring model
============

The host of ``ring_message`` now sends two sequences that are both numbered
7, as after a restart of the backchannel's count. With release 1.5's rule
the model failed "every chip reaches the last sequence" (3,597,232 states,
108 s on 4 threads): the master took each returning token as token(c), the
serve condition refused it as served last, and token(7) went round for
ever. With the rule on every chip it passes with 3,502,431 states in 67 s
on 3 threads. The checker now counts applied blocks by the host's
sequence instead of its number, and a token leaves right after the last
packet of a serve, as in the RTL. With the second sequence numbered 0 it
passes with 4,404,627 states (75 s), and with both numbered 0 with
8,567,161 states (162 s), each on 4 threads. ``tx_router`` is unchanged
(1,445,998 states).

4 Layout
========

4.1 TG7
-------

TG7 rebuilt the top from synthesis at 791ae4e on release 1.5's flow, in 56
minutes on eight threads. Global routing had no overflow, with +0.269 ns of
setup and +0.085 ns of hold on the flow's reading, and detailed routing
ended with no violation. The placed utilization is 47.7% (release 1.5:
47.6%). The partition is PW3, which the flow wrote views of again.

The own checks and the command then found two misses, each mended in the
top's ECO and run again from TG7's routed database (``make top-eco
top-final``), so the database of each fix is TG7's route step:

* ``make flat-timing`` read a ``core_clk`` skew of 0.707 ns at the slow
  corner, over the limit of 0.7 ns, from the drop buffer's ``B_CLK`` at
  3.931 ns to ``u_merge/own_hold_seq[5]`` at 4.638 ns. The ECO had judged
  the SRAM pin 0.659 ns before the latest partition register on the
  partitions' views and left it, since its bound was 0.68 ns. The latest
  register was a top register, which flat timing read 0.08 ns later than
  the ECO session. The bound now counts the top's registers as well and is
  0.6 ns (e88febb). The pin got its buffer, and flat skew became 0.673 ns.
* SO62, the command's run on that layout, failed ``slack`` by 0.0525 ns at
  the slow corner::

      fail setup/func/slow_1p08V_125C: -0.052515 ns (at least 0),
        u_regs/u_static_sync/stage2[2]$_DFF_PN0_/Q to
        u_xchg/u_units_clock_gate/u_cell/GATE

  The path runs through three ``sg13g2_buf_1`` fanout buffers (0.43 to
  0.54 ns each) and an ``a221oi_1`` into 53 fF (0.94 ns). The ECO read the
  same path at +0.31 ns on the nominal extraction after its repair, which
  sizes only within a cell's footprint and could not reach those cells.
  Flat timing read it at +0.325 ns. The ECO now runs a second setup pass
  on the endpoints still inside its 0.55 ns margin that may change
  footprints, and legalises the resized cells with the new ones (971b292).
  It resized two cells and raised the ECO's worst setup from +0.314 to
  +0.403 ns.

4.2 Figures
-----------

TG7's figures against release 1.5's TG6 are listed below, the top's from
the command's runs (SO60 and SO63) and the flat ones from ``make
flat-timing``.

======================================  ==================  ==================
Figure                                  TG6                 TG7
======================================  ==================  ==================
top worst setup (partition as view)     +0.087 ns           +0.047 ns
top worst hold                          +0.089 ns           +0.070 ns
transmit window setup / hold, slow      +0.092 / +0.162     +0.047 / +0.179
worst setup inside the top, slow        +0.087 ns           +0.080 ns
flat setup / hold, slow corner          +0.092 / +0.165     +0.049 / +0.181
flat setup / hold, fast corner          +0.098 / +0.063     +0.077 / +0.058
flat core_clk skew, slow / fast         0.622 / 0.408       0.673 / 0.390
block power, typical corner             44.03 mW            44.30 mW
top clock network power                 8.90 mW             9.12 mW
standard cell area                      457,691 um2         460,170 um2
placed utilization                      47.6%               47.7%
======================================  ==================  ==================

The transmit window's setup is the thinnest margin of the block. Its bits
and the forwarded clock still start from one leaf pair of the tree, with
the same match cells as in release 1.5. Where the 45 ps that it lost
against TG6 come from was not traced in this release.

5 Sign-off
==========

SO63, the command's run on TG7 at 8e5b951 into ``build/signoff/vct``,
passed 30 checks, among them slack, DRC, LVS, crossings, gatesim, coverage
and mutants. It failed two checks that depend on the order of the runs::

    FAIL  levels       0 of 1 items passed
            fail vct_part: build/signoff/vct_part/report.json says PASS, but
            changed since: rtl/vct_regs.v, rtl/vct_xchg.v, ...
    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 3093, recorded as 2888 (within 0.02)

The partition's report in the build was SO57's, copied from release 1.5's
build, and predates the RTL. SO64, the partition's sign-off in this build,
gave SIGNOFF PASS (30 checks). The run table's rows were written from SO63
at ebdb35b. The 205 more excepted endpoints are the registers of the new
synchronizers and the request word, which has no reset.

The own checks on TG7's build passed but the top floorplan check on the
placed utilization of 47.7%:

============================================  ==========================================
Check                                         Result
============================================  ==========================================
``make strict-antenna``                       0 markers on both levels
``make clock-ndr``, ``clock-ndr-fault``       partition 0 and top 0 violations (642
                                              markers on tapered shapes or cell pins),
                                              planted tie cell caught
``make flat-timing``                          passes at both corners (section 4.2)
``make abstract-check``, selftest             668 rows within 20 ps at each corner and
                                              mode; the shifted arc is caught
``make scan-flush-top``                       5 chains, 638 us of shift
``make tm2-spacing``, selftest, edge area     pass
``make em-part``, ``make em-top``              worst ratio 0.581 and 0.468
``make ir-sum``                               0.2487% on VSS over the levels
``make xcheck``, ``xcheck-gates``, selftest   pass, all 150 clock gates open
``make reset-crossings``, selftest            25 groups, all allowed, none open
``make formal``, ``formal-selftest``          proof passes, both planted changes fail
``make top-floorplan-check``                  utilization 47.7%, target 50% +/- 2
============================================  ==========================================

The release runs then read TG7's build after ``make em-part em-top ir-sum
clock-power``. SO65, the top's run with ``--release`` at 94df0ef into
``build/release/vct``, gave SIGNOFF PASS with 33 checks, lock, rebuilt,
DRC, LVS, levels, goals and record among them, and caught all 13 planted
faults. SO66, the partition's run with ``--release`` at 0b804e8 into
``build/release/vct_part``, gave SIGNOFF PASS with 31 checks and caught
both planted faults. Between those commits and the last of this release
only documents and run records changed.

A CI dry run of ``.ci/run`` in a fresh clone of 12878f9 with an empty home
folder passed in 12 minutes on four cores, beside M12.

6 Full run
==========

M12, ``make signoff`` in a clean clone of 8e5b951 with an empty build
folder, took 100 minutes beside the release runs. It rebuilt the
partition's DEF as PW3's and the top's final DEF and netlist byte for byte
as TG7's, although TG7's ECO stage had been run twice more from its
routed database, and wrote hand-off views equal to the committed ones.
SO67, its partition sign-off, gave SIGNOFF PASS (30 checks). SO68, its top
sign-off, passed 31 checks and failed ``record`` alone::

    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 3093, recorded as 2888 (within 0.02)

8e5b951 still held release 1.5's rows, which SO63's figures replaced at
ebdb35b. Every own check passed but the top floorplan check on the placed
utilization of 47.7%, so make ended with exit 2.

7 Not checked
=============

* The cause of the transmit window's 45 ps of lost setup against TG6 was
  not traced.
* No gate-level simulation of the folded bench phases was run outside the
  command's ``gatesim`` check.
* The rx buffer entry that a ``ring_rx_rst_n`` meets in its write cycle is
  not exercised by any run, and its effect is argued in section 1 only.
