=====================================================
Release 1.7: receiver reset and the rx buffer's marks
=====================================================

Release 1.7 mends one fault that release 1.6's reset crossing mend brought
into the rx buffer: a ``ring_rx_rst_n`` a few beats after a forwarded
packet could cut the own packet that was leaving, and a stale beat could
leave ``ring_tx``. Both changed units lie at the top, so the partition keeps
PW3, and the top is laid out again from synthesis on release 1.2's
floorplan, outline, pins, power grid and spare plan (TG8).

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
