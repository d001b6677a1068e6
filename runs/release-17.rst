=====================================================
Release 1.7: receiver reset and the rx buffer's marks
=====================================================

Release 1.7 mends one fault that release 1.6's reset crossing mend brought
into the rx buffer: a ``ring_rx_rst_n`` a few beats after a forwarded
packet could cut the own packet that was leaving, and a stale beat could
leave ``ring_tx``. Both changed units lie at the top, so the partition keeps
PW3, and the top is laid out again from synthesis on release 1.2's
floorplan, outline, pins, power grid and spare plan (TG8). The kit's
stricter antenna deck failed one partition input gate of TG8, so TG9 routes
TG8's clock tree database again with a diode beside each partition input
pin.

1 Fault and mend
================

Release 1.6 clears the rx buffer reader of ``vct_ring_tx`` on a receiver
reset only at a ``ring_tx_clk`` edge after ``u_receiver_running_sync``, and
took the reset off the forward marks of ``vct_ring_rx``. The writer stops
at the assertion, so the entry in its write cycle is not written, and its
mark keeps the value of the entry eight places earlier. The reader runs on
for two or three edges. With the last entry that it takes it loaded that
stale mark into ``forward_next``, which held the own beat back and cut the
own packet with no forwarded beat behind it. When the synchronizer settles
late the reader also takes the unwritten entry itself, and the forward
decision, taken from that entry's frame and drop bits, could send its stale
beat.

The mend gives no register a reset:

* each write of the rx buffer also clears the marks of the next three
  entries, so an entry that the writer has not reached since the reset
  reads as not forwarded;
* the reader registers the mark of the entry that it reads beside that of
  the entry after it, and the output takes a read beat on that mark alone,
  so a stale beat of an unwritten entry never leaves.

The first form of the mend (472ebf5) cleared two entries ahead. That holds
while the reader runs at least two entries behind the writer, as the
specification derives. A trial on the new bench phase (section 2) moved
the receive clock 0.4 ns late after the reader had started, so that it ran
just under two entries behind, and forced the first stage of
``u_receiver_running_sync`` to keep its old value through the first
``ring_tx_clk`` edge after each assertion, as a late-settling synchronizer
does. With a reset 74.85 ns after the forwarded packet's last beat the
reader then took the mark of the third entry past the last write::

    ERROR 324310 ns: malformed own packet, 5 beats, header 90, parity e3
    ERROR 324760 ns: 1 expected own packets missing before packet 187

With three entries cleared (1131611) the same trial passes. The mark
register that a write clears three entries ahead is the one five entries
behind it, which the reader has passed for any lag under five entries. The
force reaches inside the design, which the bench must not, so the trial is
kept as ``runs/release-17-late-sync-trial.patch`` against 788b041 (apply
it, then ``make bench-vectors bench-build`` and run
``register_writes_mid_sequence`` with ``+late_sync``) and is not part of
the bench.

``make reset-crossings`` reports the same 25 groups, all allowed. The
reason of the seven groups into the marks now states what the mend
guarantees: the entries past the last write read as not forwarded, and
only an assertion that meets a ``ring_rx_clk`` edge can leave the marks
and entries written at that edge at either value, so that one beat at the
cut can be wrong or an own packet being sent can be cut once. The reason
of the ``chip_id`` group into the marks now names the writer of the marks,
which the ring resets hold, since the marks themselves have no reset.

2 Tests
=======

``register_writes_mid_sequence`` has a new phase after its collision sweep,
while chip 0, which is not the master, serves its block. In each of 18
steps a data packet from chip 2 to chip 1 cuts an own packet and passes
whole, the serve resumes, and ``ring_rx_rst_n`` is held for 80, 90 or
100 ns with nothing more to forward. Sixteen resets at the run's 3 ns
receive phase come 70.5 to 108 ns after the forwarded packet's last beat
was driven, in steps of 2.5 ns, over the phases of the own packet stream.
Two more come at a 0.3 ns phase, 0.15 ns after a transmit edge, so that the
reader takes the entry that the writer left unwritten, and a forwarded
packet 256 ring clocks earlier leaves a forwarded beat in that entry. From
the departure of each forwarded packet until 400 ns after the release the
ring monitor accepts only whole own packets, and the collision allowance
now ends when its forwarded packet leaves. The phase adds 35.2 us of
simulated time, and the reference model's expectations of the block did
not change.

On release 1.6's ``vct_ring_rx`` and ``vct_ring_tx`` the run fails with 17
errors, among them::

    ERROR 296460 ns: malformed own packet, 3 beats, header 90, parity 2b
    ERROR 296910 ns: 1 expected own packets missing before packet 121
    ERROR 324700 ns: frame of 1 beats, header 4a, last beat 4a, where only
      whole own packets may leave after a receiver reset
    ERROR 328910 ns: frame of 8 beats, header 90, last beat 8b, where only
      whole own packets may leave after a receiver reset

The first kind is the stale mark, and the last two are the stale beat of
the unwritten entry, once alone and once appended to an own packet. On
the mended RTL all twelve runs pass. ``make bench`` took 31.2 s for the
twelve runs on four cores beside the top's flow (load about 4), and the
command's ``rtl_simulation_s`` read 18.1 s.

The command's mutant draw moved with the RTL. The bench catches 28 of 30
of the draw over all modules and 20 of 20 of the control draw. The
survivors are 14, the inverted clock of ``u_regs.u_timeout_clock_gate``,
which ``make formal-selftest`` sees, and 23, a saturation constant of a
lane, both the same changes as release 1.6's survivors 13 and 23
(specification, section 9.3). Line and branch coverage are 99.66% and
99.25%.

3 Layout
========

3.1 TG8
-------

TG8 rebuilt the top from synthesis at 1131611 on release 1.6's flow, in 36
minutes on eight threads. Global routing had no overflow, and detailed
routing ended with no violation. The ECO read +0.076 ns of setup and
+0.025 ns of hold on the nominal extraction before its changes and ended
at +0.440 ns of setup. A first run from 472ebf5, with the two-entry clear,
was stopped in global routing once the trial of section 1 had failed.

The project's checks on TG8 passed but two. The top floorplan check read
the placed utilization at 47.7%, as before. The kit's stricter antenna
deck found one gate of ``u_part3`` at a ratio of 232.2 against 200::

    gate       x um       y um     ratio  markers  categories
       1    3616.05     258.82    232.18        8  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    STRICT ANTENNA FAIL top: 8 markers on 1 gates, largest ratio 232.2

The gate is the partition's input gate behind ``rd_addr[2]``. The top
routed that net from its wire buffer over 336 um of Metal5, a Metal4 drop
and 14 um of TopMetal1 to a 6 um Metal4 stub on the pin, so only TopMetal1
joins the driver. The deck counts all 23.3 um2 of the net's Metal4
against the gate, and 23.3 um2 over the two gates' 0.110 um2 is 212 on
Metal4 alone. The command's antenna check and the router passed it,
because the router sees the partition as its abstract, with half the
gate area and none of its wire. Release 1.4 met the same kind of miss
behind partition outputs and protects the gates that they drive. The
flow now also puts a diode below each partition input pin without one,
after global routing and before the router's own repair (888b653).
SO69, the command's run on TG8, had passed 28 checks, slack, LVS and
gatesim among them, when it was stopped in its DRC, since the layout was
to change.

3.2 TG9
-------

TG9 is TG8's clock tree database routed again with the new step, through
the ECO and GDS in 24 minutes (``make -f mk/flow.mk top-route top-eco
top-final``). The step added 227 diodes at partition inputs beside 112 at
top inputs and 273 behind partition outputs. Global routing had no
overflow, and detailed routing ended with no violation. The ECO read
+0.068 ns of setup and +0.005 ns of hold before its changes and ended at
+0.448 ns of setup, and put a diode beside three gates within 5% of a
limit (191.3 to 199.3). The stricter deck then found 0 markers at both
levels.

3.3 Figures
-----------

TG9's figures against release 1.6's TG7 are listed below, the top's from
the command's runs (SO63 and SO72) and the flat ones from ``make
flat-timing``.

======================================  ==================  ==================
Figure                                  TG7                 TG9
======================================  ==================  ==================
top worst setup (partition as view)     +0.047 ns           +0.031 ns
top worst hold                          +0.070 ns           +0.083 ns
transmit window setup / hold, slow      +0.047 / +0.179     +0.076 / +0.178
flat setup / hold, slow corner          +0.049 / +0.181     +0.078 / +0.180
flat setup / hold, fast corner          +0.077 / +0.058     +0.092 / +0.063
flat core_clk skew, slow / fast         0.673 / 0.390       0.636 / 0.395
clock pin slew, typical corner          127.44 ps           148.37 ps
block power, typical corner             44.30 mW            44.40 mW
top clock network power                 9.12 mW             9.20 mW
standard cell area                      460,170 um2         459,301 um2
placed utilization                      47.7%               47.7%
======================================  ==================  ==================

The top's worst setup path now runs inside the register port, from
``u_regs/request_address[0]`` to ``u_regs/core_rdata[12]``. The ECO had
sized that endpoint to +0.408 ns on the nominal extraction, and the
command reads it at +0.031 ns with its corner scaling and derates. The
clock pin slew of 148.37 ps at ``u_merge/own_hold_seq[5]`` is 1.6 ps
inside its limit. Neither margin was traced further in this release.

4 Sign-off
==========

SO72, the command's run on TG9 at 888b653 into ``build/signoff/vct``,
passed 31 checks, among them slack, DRC, LVS, levels, rebuilt, crossings,
gatesim, coverage and mutants. It failed ``record`` alone::

    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 3108, recorded as 3093 (within 0.02)

The run table's rows were then written from SO72 at 57ce1dc. The new
``forward_now`` register takes the marks through the crossing bound, and
the other 14 more excepted endpoints were not traced. SO71, the
partition's sign-off in the same build, gave SIGNOFF PASS (30 checks).

The own checks on TG9's build passed but the top floorplan check on the
placed utilization of 47.7%:

============================================  ==========================================
Check                                         Result
============================================  ==========================================
``make strict-antenna``                       0 markers on both levels
``make clock-ndr``, ``clock-ndr-fault``       partition 0 and top 0 violations (637
                                              markers on tapered shapes, cell pins or
                                              their own net), planted tie cell caught
``make flat-timing``                          passes at both corners and modes
                                              (section 3.3)
``make abstract-check``, selftest             668 rows within 20 ps at each corner and
                                              mode; the shifted arc is caught
``make scan-flush-top``                       5 chains, 638 us of shift, chain 3 now
                                              252 registers
``make tm2-spacing``, selftest, edge area     pass
``make em-part``, ``make em-top``              worst ratio 0.581 and 0.372
``make ir-sum``                               0.2397% on VSS over the levels
``make xcheck``, ``xcheck-gates``, selftest   pass, all 150 clock gates open
``make reset-crossings``, selftest            25 groups, all allowed, none open
``make formal``, ``formal-selftest``          proof passes, both planted changes fail
``make top-floorplan-check``                  utilization 47.7%, target 50% +/- 2
============================================  ==========================================

The release runs then read TG9's build after ``make em-part em-top ir-sum
clock-power``. SO73, the top's run with ``--release`` at 57ce1dc into
``build/release/vct``, gave SIGNOFF PASS with 33 checks, lock, rebuilt,
DRC, LVS, levels, goals and record among them, and caught all 13 planted
faults. SO74, the partition's run with ``--release`` at 57ce1dc into
``build/release/vct_part``, gave SIGNOFF PASS with 31 checks and caught
both planted faults. Between that commit and the last of this release only
documents and run records changed.

A CI dry run of ``.ci/run`` in a fresh clone of a8746a7 with an empty home
folder passed in 7 minutes on four cores, beside SO72.

5 Full run
==========

M13, ``make signoff`` in a clean clone of 57ce1dc with an empty build
folder, took 79 minutes after the release runs. It rebuilt the partition's
DEF as PW3's and the top's final DEF and netlist byte for byte as TG9's,
although TG9 had been routed from TG8's clock tree database in a second
run, and wrote hand-off views equal to the committed ones. SO75, its
partition sign-off, gave SIGNOFF PASS (30 checks), and SO76, its top
sign-off, gave SIGNOFF PASS (32 checks, record among them). Every own
check passed but the top floorplan check on the placed utilization of
47.7%, so make ended with exit 2.

6 Not checked
=============

* The case that needs the three-entry clear, a reader under two entries
  behind the writer together with a late-settling synchronizer, is shown
  only by the trial of section 1, which forces a synchronizer stage and
  is not part of the bench.
* The phase's resets that reach the unwritten entry depend on the bench's
  clock placement within 0.15 to 3 ns of its edges. Nothing at the ports
  confirms that the reader took that entry, so a change of the bench's
  clocks could leave them passing without reaching it.
* The ``collision`` flag cannot tell a cut by the reset from the cut by the
  forwarded packet, so only the ring monitor tells them apart, and its
  window of whole own packets closes 400 ns after each release.
* A ``ring_rx_rst_n`` that meets a ``ring_rx_clk`` edge, which can leave the
  marks and the entry written at that edge at either value, is not
  exercised by any run, and its effect is argued in section 1 only.
* No gate-level simulation of the new phase was run outside the command's
  ``gatesim`` check.
