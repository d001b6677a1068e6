==============================
Picotee-VCT Specification
==============================

1 Design
========

Picotee-VCT is the sign-error vectoring coefficient tracker of a VDSL2 17a
vectoring chip, built in IHP SG13G2 with a core clock of 141.312 MHz. Four
such chips serve a 64-line vectoring group on a one-way ring, and each chip
owns the precoder coefficient columns of 16 lines.

On every sync symbol the backchannel block delivers the error signs of the
chip's 16 victim lines. Four identical partitions correlate these signs with
the Walsh pilot signs of all 64 lines and accumulate partial gradients for the
16 tones of the current pass. At the end of a pilot sequence of 64 sync symbols
the chip keeps the block of gradients that belongs to its own columns, sends
the three other blocks around the ring, forwards the blocks of other chips,
and merges the blocks addressed to it. The merged gradients are scaled by the
step size and written to the precoder as coefficient updates.

The main sizes follow from the line count and are given in the table below.

=============================  ==========================================
Item                           Size
=============================  ==========================================
Lines per chip (victims)       16, four per partition
Disturbers                     64 (all lines of the group)
Tones per pass                 16
Accumulator                    complex, 8 + 8 bits, two's complement
Accumulators per partition     4 x 64 x 16 = 4096
Partition memory               four 256x64 SRAMs, 4096 x 16 bits
Block for one destination      16 victims x 16 columns x 16 tones, 8192 bytes
Updates per cycle              ``LANES`` = 8 per partition
Pass length                    4096 / 8 = 512 core cycles, 3.62 us
Write-back beat                four updates of 2 x 16 bits, 128 bits
Updates per sequence           64 x 16 x 16 = 16,384 in 4096 beats
=============================  ==========================================

Eight lanes are planned. Four to eight are accepted after trial synthesis, and
four lanes would double the pass to 1024 cycles.

An accumulator starts at plus or minus one on symbol 0 and changes by one on
each of the 63 later symbols, so its magnitude never exceeds 64. Saturation at
plus and minus 127 therefore only matters for a sequence that was disturbed.

The scaled update is the gradient (8 bits signed) times the step (8 bits
unsigned). Its largest magnitude is 127 x 255 = 32,385, which fits the 16-bit
signed field of the write-back beat.

The design has two sign-off levels, the top ``vct`` and the partition
``vct_part``. The four partition copies are ``u_part0`` (west) to ``u_part3``
(east).

2 Units and pipelines
=====================

The top contains the units listed below. SRAMs, clock gates, synchronizers
and the forwarded-clock cell are used only through wrappers.

====================  ===============  ===========================================
Unit                  Domain           Function
====================  ===============  ===========================================
``vct_err_rx``        core             error report intake, pilot signs, commit
``vct_chan_stage``    core             one register stage per partition
``vct_xchg``          core             sequence state, readout, token, packetizer
``vct_merge``         core             step scaling and write-back beats
``vct_ring_rx``       ring_rx          capture, drop decode, rx buffer write
``vct_ring_tx``       ring_tx          rx buffer read, forward, serializer
``vct_drop``          ring_tx, core    drop buffer for received packets
``vct_txq``           core, ring_tx    flop FIFO for own packets
``vct_regs``          cfg, core        register port and register file
``vct_part`` (x4)     core             accumulator banks and update lanes
====================  ===============  ===========================================

2.1 Error reports
-----------------

A report is eight beats of 64 bits on the ``err_`` stream. Beat b carries
lines 2b and 2b+1, and each line carries the real and imaginary error signs of
its 16 tones. The first beat is marked by ``err_first`` and carries the sync
symbol index on ``err_symbol`` and the pilot-sequence number on ``err_seq``.
Both numbers come from the backchannel, so every chip of the group sees the
same position in the same sequence, also after a reset of its own core domain.

``vct_err_rx`` forwards each beat as two 32-bit words on the ``upd`` bus, so it
accepts at most one beat every two cycles. It then sends the two pilot words
and a COMMIT, 19 commands in all. Pilot sign d of symbol s is the parity of
``walsh_index[d] & s``, which is row ``walsh_index[d]`` of the Walsh-Hadamard
matrix of order 64 in natural order. The indices come from the active Walsh
set (Picotee-VCT Interface, section 6.5).

A report is accepted only when every partition's load buffer is free and no
readout is pending. After the last beat of a report the intake takes no beat
until the partitions have taken its COMMIT and every load buffer is free
again. The ``upd`` bus reaches partition p through 4 - p stage
registers, and the status comes back through as many. The partition takes
two more cycles to register the command and lower its ``upd_free``, and the
intake's own ``err_ready`` register adds one, so a COMMIT shows in the
combined ``upd_free`` of stage 3 after 4 + 2 + 4 + 1 = 11 cycles for
``u_part0``. ``vct_err_rx`` ignores ``upd_free`` for 12 cycles after it
issues a COMMIT, one cycle of margin.

A sequence S is servable when its symbol 0 was accepted while an active Walsh
set existed and symbols 1 to 63 followed in order with ``err_seq`` equal to S.
A report out of order, with another sequence number, or lost to a core reset,
makes S unservable for this chip.

2.2 Partition pass
------------------

Bank b of a partition holds victim b in one 256x64 SRAM. The word address is
{disturber[5:0], tone_group[1:0]}, and a word holds four tones as
(real, imaginary) byte pairs. Partition p takes error lines 4p to 4p+3 and
both pilot words.

A COMMIT marks the load buffer full. When no pass runs, or when the running
pass ends, the load buffer becomes the active buffer, ``upd_free`` rises and
the pass starts, so the next symbol loads during the current pass. Each bank
alternates a read slot and a write slot and updates one word of four
accumulators every two cycles. Four banks with two accumulators per cycle each
give the eight updates per cycle of ``LANES`` = 8. The update of accumulator
(v, d, t) adds plus one when the error sign and the pilot sign agree and minus
one when they differ. On symbol 0 the old value is not read, so no clearing
pass is needed.

A pass takes 512 cycles and its pipeline drains in at most 8 more, so sync
symbols can be accepted every 520 cycles at most. Loading a report takes about
20 cycles, well inside the running pass. SRAM read data is registered directly
at the DOUT pins because the macros give data 5.2 to 5.4 ns after the clock at
the slow corner, out of a 7.08 ns period.

2.3 Readout
-----------

Readout of sequence S becomes pending when ``vct_err_rx`` commits symbol 63 of
a servable S, and it starts when every partition reports ``part_idle``, which
is after the pass of symbol 63. From that commit until all four blocks have
been read, ``err_ready`` stays low, so the report for symbol 0 of the next
sequence cannot overwrite the gradients. A readout never overlaps a pass,
because a pass uses every cycle of each single-port bank.

Each read command returns one 64-bit word after a fixed latency of 4 cycles in
the partition. Partition p sees the command after 4 - p stage registers and
returns the word through as many, so the round trip is 12 - 2p cycles. When the
readout moves from partition p to a partition q east of it, ``vct_xchg``
leaves 2(q - p) idle cycles, so words return in command order and never meet in
one stage.

The block for destination chip c holds the 16 victims and the disturbers 16c to
16c + 15. The own block (c equal to the chip id) is read first, 1024 words, and
goes straight to ``vct_merge``. The three other blocks are read as the ring
sends them, in the order chip id + 1, + 2, + 3 (mod 4), victim-major and then
by column.

2.4 Exchange and merge
----------------------

Each foreign block is sent as 256 data packets, one per (victim, column) pair,
each carrying the pair's 16 tones. ``vct_txq`` holds 16 words, so the next
packet (header word and 8 payload words) is complete before the current one
has left.

``vct_merge`` takes the own block's words and the received packets from the
drop buffer. Every 64-bit own word and every two 32-bit payload words make one
write-back beat, so a sequence gives 1024 beats from the own block and 3 x 256
x 4 = 3072 beats from the ring. Write-back is push only, with at most one beat
per cycle. The victim field of ``wb_addr`` is 16 x source chip + local victim.

The step of a sequence is the active step at its symbol 0. ``vct_merge`` keeps
the sequence number and step of the current and the previous sequence, because
packets of sequence S can still arrive after symbol 0 of S + 1 has changed the
active step. A packet whose sequence number matches neither is discarded and
flagged, and a packet that repeats one already applied is discarded by a
filter per source chip (section 5.3).

Received packets wait in the drop buffer while the own block is merged. That
takes 1024 cycles, in which at most 20 packets of 9 words arrive (one per
370 ns, or 52.4 core cycles), so at most 180 of the buffer's 256 words are
used.

2.5 Ring path
-------------

The ring carries eight data bits and a frame bit each way at 100 MHz, single
data rate, with a forwarded clock. ``vct_ring_rx`` captures the nine inputs in
flops at the pins with nothing before them. It decides at beat 0 whether the
packet is dropped here (a token, or a packet whose destination or source is
this chip) and stores that bit beside every beat. Every beat, idle ones
included, is written to the rx buffer with its drop and frame bits, and a Gray
write pointer advances.

``vct_ring_tx`` synchronizes the write pointer in two stages. After a reset of
either ring domain it waits until the synchronized pointer first shows an entry
and then reads exactly one entry per ring clock without looking at the pointer
again. Both clocks come from one board oscillator, so the occupancy stays
constant. The synchronized pointer is kept as a check, and an occupancy that
moves by more than one entry sets an error flag. A pointer sample that settles
to the old value can therefore neither open a gap inside a packet nor close
the gap between two packets.

The receiver also keeps a forwarded-beat mark for each of the last eight
entries in flops, set when the beat is framed and not dropped. Each write
clears the marks of the next three entries. With each read the transmitter
registers the mark of the entry that it reads and that of the entry after it,
which was written a ring clock earlier, because the reader runs at least two
entries behind the writer. The output register takes the read beat when its
mark is set, else a beat of the chip's own packet, else an idle beat. When
the entry after the one read starts a forwarded frame, no own beat goes out
in the slot ahead of it, so the frame bit is low for at least one beat ahead
of the forwarded header. After a lost ``ring_rx_clk`` edge the mark of the
entry after the one read can be sampled as it is written, and one own packet
can then be cut without need or run into the forwarded header. Dropped beats
go to ``vct_drop``. The path from pin to pin has six register edges, as shown
below.

=====================================  ========  ===================
Step                                   Clock     Worst case
=====================================  ========  ===================
beat change at pin to capture flop     ring_rx   6.5 ns
capture to rx buffer write, pointer    ring_rx   10 ns
pointer to first synchronizer stage    ring_tx   12.1 ns
second synchronizer stage              ring_tx   10 ns
rx buffer read                         ring_tx   10 ns
output register, then pin              ring_tx   11 ns
total                                            about 60 ns
=====================================  ========  ===================

The first step includes about 0.7 ns of ``ring_rx_clk`` tree, and the last
about 1 ns of clock-to-output and wire to the pin. The third step is the phase
between the two ring clocks. It covers the 2 ns
crossing bound on the pointer, one full clock when the first sample settles to
the old value, and the flop setup time. The worst case of about 6.0 ring
clocks leaves one clock of the 7-clock pass-through limit, and no stage can be
added to this path. Because the read starts once and never waits again, the
latency is fixed from the first read until the next reset of a ring domain.

The cycle model of the transmit pipeline (section 5.5) confirms the count. From
the capture edge to the output register edge it finds at most six
``ring_tx_clk`` edges, five when the tx edge always sees the new pointer and
six when it never does or falls in the sampling window. The same model with a
bound of five fails. The seventh clock of the limit covers the pad delays and
the phase between the two ring clocks.

The read-to-output path is the rx buffer read, the forward multiplexer and the
output register. A register at the SRAM data output, as used in the
partitions, would add a seventh edge and leave no room for the pad delays.
Read data arrives 5.4 ns after the clock at the slow corner, which leaves
about 4 ns of the 10 ns period for the multiplexer, the setup time and the
0.3 ns uncertainty.

3 Clocking
==========

The four clocks are mutually asynchronous. The receive clock has the frequency
of the transmit clock but an unknown phase, because one board oscillator feeds
every chip's ring reference. The clocks are listed below.

===================  ==================  ==================  =============
Clock                Period (func)       Source              Uncertainty
===================  ==================  ==================  =============
``core_clk``         7.0765 ns           east edge           0.2 ns
``ring_rx_clk``      10 ns               upstream chip       0.3 ns
``ring_tx_clk``      10 ns               board reference     0.3 ns
``ring_tx_fwd_clk``  10 ns               ``ring_tx_clk``     0.3 ns
``cfg_clk``          20 ns               host, west edge     0.6 ns
===================  ==================  ==================  =============

The uncertainty in the table applies to setup. Hold uncertainty is 50 ps on
every clock, and hold is also met at the fast corner. The core clock is four
times the 35.328 MHz sample clock.

The design has two modes. In ``func`` the clocks run as listed, with
``scan_en`` and ``test_mode`` at 0. In ``shift`` every clock pin runs at 25 MHz
(40 ns), with both test inputs at 1.

3.1 Core clock
--------------

``core_clk`` enters at the east end. A trunk on the upper layers runs west in
the south strip to the clock pin of each partition, and the eastern branches
are delayed to match the western ones. The estimated insertion delay to the
flops of ``u_part0`` is 2.5 ns in the trunk and 1.5 ns in the partition,
4.0 ns against the cap of 5.1 ns that balances the block with the precoder.
Skew is counted flat across both levels over every core register and SRAM
clock pin, against 0.7 ns.

A partition's own registers spread over about 0.44 ns and its SRAM clock
pins come up to 0.23 ns earlier, so the top's registers must fall inside the
partitions' span. That span runs from the earliest partition SRAM to the
latest partition register. It is taken from the clock tree path range of
the partition's slow view, with the 5% late derate and 0.035 ns for the slew
at the pin, which flat timing of an earlier layout read within 0.01 ns
(1.12 and 1.69 ns after the pin against a view of 1.043 to 1.568 ns). The
tree step centres the top's registers in that span on placement parasitics.
The core_clk sinks of the east region have a branch buffer of their own,
since one tree over the strip and the east region fed them from the
strip's middle 0.9 ns late.

The placement parasitics miss the routed trunk, so the ECO on the routed
layout measures the extracted arrivals. It delays the early partition
branches to the latest one, delays the east region's branch to the strip's
mean arrival, and then delays the top's tree so that its registers sit in
the middle of the partitions' span. On the final layout the top came
0.52 ns early before the ECO, and flat timing after it reads a skew of
0.628 ns at the slow corner and 0.507 ns at the fast corner, with insertion
delays of 3.41 to 4.04 ns and 1.48 to 1.99 ns (run E7). With the smaller
tree cells of release 1.2 (section 3.3) the final layout reads 0.543 and
0.376 ns, with insertion delays of 3.77 to 4.31 ns and 1.65 to 2.02 ns
(run TW9).

3.2 Forwarded clocks and lane skew
----------------------------------

The upstream chip launches its data on the falling edge of its forwarded clock,
and the data at our pins change 4.2 to 5.8 ns after a rising edge. The capture
flops take the next rising edge, so the data are stable 4.2 ns before and
after it. After the 0.3 ns uncertainty and the 0.25 ns lane skew, about
3.6 ns remain each way for setup and hold. The lane skew is therefore a
matching target, not a margin.

The lane skew of a receive lane is the delay from its data pin to the D pin
of its capture flop less the delay from the ``ring_rx_clk`` pin to that
flop's clock pin. It must stay within 0.25 ns at each corner, and the rx
buffer's write clock must arrive within 0.25 ns of the capture flops' clock.
The nine capture flops and their port buffers stand in a column beside the
ring pins, so the data wires are short and alike. The ``ring_rx_clk`` tree
also reaches the rx buffer's write clock, about 0.3 to 1 mm away, and takes
about 0.7 ns at the slow corner. Delay cells ahead of each capture flop's
D pin therefore match every lane to the clock at the slow corner, first on
placement parasitics after the tree and again on the extracted layout in
the ECO, which swaps a late lane's delay cells for faster ones until it is
within 0.08 ns.

The transmit bits are launched by the rising edge of ``ring_tx_clk``, and the
forwarded clock is the same clock inverted by ``vct_clock_forward``. The lane
skew of a transmit bit is its arrival at its pin less the arrival of the
forwarded falling edge at ``ring_tx_fwd_clk``, both from one rising edge of
``ring_tx_clk``, and it must stay within 0.4 ns. The sign-off window also
carries the ring's 0.3 ns uncertainty, which leaves 0.1 ns for the
difference between the output registers' clock-to-output path and the
forwarded-clock path. Without matching, the bits trail by about 0.3 ns at
the slow corner, so the forwarded-clock path carries a delay cell and two
small buffers, chosen with one corner loaded at a time, which leave about
0.1 ns of setup and of hold slack in the window at each corner. The per-lane
skew table reports both directions at both corners.

3.3 Clock tree cells
--------------------

Below the trunk and branch buffers that the flow places itself, the tree
builder makes every clock tree of both levels. Up to release 1.1 it was
given no cell list and took ``sg13g2_buf_16`` for the root, the wire
segments, the leaves and its balancing delays alike. The power analysis of
release 1.1 (typical corner, workload activity, record power-12) shows the
cost below.

=============  ==========  ======  ===========  ===========
Level          Tree cells  buf_16  Leaf buf_16  Clock power
=============  ==========  ======  ===========  ===========
top            1,312       1,153   625          20.33 mW
one partition  423         368     227          3.61 mW
=============  ==========  ======  ===========  ===========

A ``sg13g2_buf_16`` takes four times the internal energy of a
``sg13g2_buf_4`` (0.078 against 0.019 pJ a rising edge in the typical
Liberty view) and presents 17.0 fF at its input against 3.7 fF, and a
``sg13g2_buf_8`` half. From release 1.2 the tree builder takes
``sg13g2_buf_8`` for the root and every wire segment, and
``sg13g2_buf_4`` for its sink clusters. Right after the tree is built, the
clock step sizes each buffer that drives only clock pins by its load on
placement parasitics at the slow corner: ``sg13g2_buf_4`` up to 50 fF,
``sg13g2_buf_8`` up to 150 fF and ``sg13g2_buf_16`` above. Any other tree
buffer grows to ``sg13g2_buf_16`` over 150 fF. The limits keep the clock
slew at the typical corner near 0.1 ns against the sign-off limit of
0.15 ns, with a fifth of the load left for routing, and leaves sized to
their loads keep similar delays. The flow's own trunk, branch buffers and
delay cells are unchanged.

The partition taps its SRAM clocks from the ungated tree net nearest to
each SRAM that arrives 0.05 to 0.35 ns ahead of the earliest free register
as built, and sizes the tap's buffer again once the SRAM buffers hang on
it. The tree step and the ECO balance the top's registers to the
partitions' span as before. Slower segments lengthen the top's register
path of about 21 tree stages by about 0.36 ns at the slow corner, so the
latest flat insertion delay is expected near 4.4 ns against the cap of
5.1 ns.

The expected saving is derived from the release 1.1 tree with each cell
resized and the tree's shape kept: ``sg13g2_buf_8`` segments, leaves at
``sg13g2_buf_4`` and about 0.4 mW more where a leaf's load asks for a
larger cell. This gives the figures below, against the goals of release
1.2.

=====================  ===========  ============  =======
Figure                 Release 1.1  Expected      Goal
=====================  ===========  ============  =======
top clock power        20.33 mW     12.0-12.4 mW  14.0 mW
partition clock power  3.61 mW      about 2.3 mW
block power            69.85 mW     about 57 mW   63.5 mW
=====================  ===========  ============  =======

The runs of release 1.2 met both goals (record power-12, section 4). The
top's clock network took 12.56 mW and the block 55.72 mW in the sign-off
of the final layout (run SO20), and a partition's clock network 2.04 mW
(SO26). The top came 1 to 5% over the expected figure and the partition
11% under it. The slower cells also widened the tree builder's balance of
gated against free branches, to 0.72 ns flat in the first partition, so
the clock step of each level now delays every group of registers, gated or
free, at its root to the latest group's mean arrival. The drop buffer's
core clock pin, which hangs on the builder's macro tree, is aligned in the
top's ECO. Flat insertion came to 3.77 to 4.31 ns and skew to 0.543 ns at
the slow corner.

Of the top's 3,690 registers, 2,051 are clocked on every core or ring
cycle. On the workload 625 of those change less than once in 2,800 cycles
but take 3.49 mW of internal power. The largest banks are
``u_err_rx/pilot_negative`` (64), ``u_regs/core_rdata`` (31),
``u_merge/last_seq`` (24), ``u_regs/exchange_timeout_limit``,
``u_regs/hold_limit`` and ``u_xchg/units`` (16 each), and the 8-bit
sequence and step registers of ``u_merge``, ``u_xchg`` and ``u_err_rx``.
They stay ungated in release 1.2, because the RTL is frozen and the cell
change is expected to meet both goals. Release 1.4 gates them (section
3.5).

3.4 Clock domain crossings
--------------------------

Every crossing goes through a two-stage synchronizer, a Gray pointer or a
handshake with stable data. The longest crossing bound is 7 ns, and the rx
buffer's write pointer has a bound of 2 ns so that its first read never loses
a ring clock. The crossings are listed below.

=====================  ===========================  ============================
Crossing               From, to                     Method
=====================  ===========================  ============================
rx buffer              ring_rx to ring_tx           Gray write pointer, 2 ns
drop buffer            ring_tx to core              Gray pointers
own packet FIFO        core to ring_tx              Gray pointers
register access        cfg and core                 four-phase handshake
ring reset state       ring_rx and ring_tx to cfg   two-stage synchronizers
status flags           ring_rx and ring_tx to core  toggle and synchronizer
chip id, master bit    cfg to all                   static while rings in reset
=====================  ===========================  ============================

3.5 Clock gating of idle banks
------------------------------

Release 1.4 gates the top's register banks that hold their value for long
stretches of the workload. Each gate is written in the RTL through the
``vct_clock_gate`` wrapper (``sg13g2_slgcp_1``) with ``scan_en`` on its
test enable. The gated registers load on every edge of the gated clock, so
their hold multiplexer is removed and the gate's enable is exactly the
register's load condition. Registers of one unit and one clock with the
same load condition share one gate.

The selection rests on the clock power analysis of release 1.2's final
top on the workload (``make clock-power``). A register counts as clocked on
every cycle when its clock pin toggles at over 0.9 of its clock's edge
rate, and as idle when its output changes less than once in 2,800 cycles.
The top has 625 such registers, which take 3.46 mW of internal power at the
typical corner (3.49 mW on release 1.1, section 3.3).

3.5.1 Energy per cycle
~~~~~~~~~~~~~~~~~~~~~~

The energies below are taken from the typical Liberty view at the slews
and loads of release 1.2's tree, read from its final database with the
typical SPEF: 0.054 ns at the free registers' clock pins, 0.030 ns at the
gates' clock pins, and 0.072 ns at the inputs of the ``sg13g2_buf_4``
leaves, whose nets carry 23.8 fF of pins and 23.8 fF of wire. Power is
energy times 141.312 MHz (100 MHz on ring_tx_clk).

==========================================  ==========  ========
Item                                        pJ a cycle  Power
==========================================  ==========  ========
``sg13g2_sdfrbpq_1`` CLK, Liberty, Q = 0    0.0212      2.99 uW
``sg13g2_sdfrbpq_1`` CLK, power analysis    0.0403      5.70 uW
``sg13g2_slgcp_1`` CLK, enable low or high  0.0151      2.13 uW
``sg13g2_slgcp_1`` GCLK when enabled        0.0304      4.29 uW
``sg13g2_buf_4`` leaf with 8 registers      0.1057      14.94 uW
one register's share of a leaf              0.0132      1.87 uW
balance cells, release 1.2 mean a gate      0.0478      6.75 uW
==========================================  ==========  ========

The power analysis of the sign-off command charges a register's clock pin
with both the table without condition and the table of the present state,
so it counts about twice the Liberty figure (a one-register netlist in
OpenSTA gave 6.17 uW). The goals are judged on that analysis, so the
savings below use its figure, the mean of the 556 idle ``sg13g2_sdfrbpq_1``
on core_clk.

A bit that moves behind a gate that is almost never enabled saves its
clock pin and its slot on a free leaf, 7.57 uW. A gate costs its clock
pin, its own slot on a free leaf and its balance cells, 10.75 uW. A bank
therefore repays its gate from 1.4 bits. The balance cost of one gate
ranges from none to about 20 uW, so a bank of 2 or 3 bits (4 to 12 uW
gained) may lose as much, and banks of fewer than 4 bits stay on the free
clock. A bank whose enable is high for a fraction d of the cycles saves
(1 - d) of its share and adds d times its branch (gate output, leaf and
registers).

3.5.2 Gated banks
~~~~~~~~~~~~~~~~~

The 47 gates are listed below. Bits are those of the RTL registers, and
idle bits are those of the release 1.2 analysis. Every register in the
table is also cleared or set by its unit's asynchronous reset, which acts
whatever the gated clock does.

==========================  =============================================  ====  ====  ==================================================  ===============================
Unit                        Registers                                      Bits  Idle  Enable                                              Gate
==========================  =============================================  ====  ====  ==================================================  ===============================
``u_regs``                  ``step_shadow``                                8     8     write to STEP                                       ``u_step_clock_gate``
``u_regs``                  ``hold_limit``                                 16    16    write to HOLD_LIMIT                                 ``u_hold_clock_gate``
``u_regs``                  ``exchange_timeout_limit``                     16    16    write to XCHG_TIMEOUT                               ``u_timeout_clock_gate``
``u_regs``                  ``sequence_step_seq``                          8     8     ``symbol_zero_valid``                               ``u_step_seq_clock_gate``
``u_regs``                  ``ring_toggle_seen``, ``ring_sticky``          10    10    ``(|ring_event) | clear_status``                    ``u_ring_event_clock_gate``
``u_regs``                  ``core_rdata``                                 32    31    ``access & ~request_write``                         ``u_read_clock_gate``
``u_err_rx``                ``report_symbol``, ``report_seq``,             22    13    ``accept & err_first``                              ``u_report_clock_gate``
                            ``symbol_zero_seq``
``u_err_rx``                ``pilot_negative``                             64    55    ``pilot_refresh``                                   ``u_pilot_clock_gate``
``u_err_rx``                ``upd_op``, ``upd_word``, ``upd_data``         39    1     ``send_state != SEND_IDLE``                         ``u_upd_clock_gate``
``u_err_rx``                ``commit_*`` (4 registers)                     16    15    ``send_state == SEND_COMMIT``                       ``u_commit_clock_gate``
``u_stage0`` to ``3``       ``upd_*_out`` (3 registers)                    156   4     ``upd_valid_in``                                    ``u_upd_clock_gate``
``u_stage0`` to ``3``       ``rd_part_out``, ``rd_addr_out``               48    20    ``rd_valid_in``                                     ``u_rd_clock_gate``
``u_stage0`` to ``3``       ``chain_rd_data_out``                          256   32    valid from the partition, chain in or chain out     ``u_chain_clock_gate``
``u_merge``                 ``current_*`` (3 registers)                    17    17    ``sequence_step_valid``                             ``u_current_clock_gate``
``u_merge``                 ``previous_*`` (3 registers)                   17    17    ``sequence_step_valid & ~step_repeat``              ``u_previous_clock_gate``
``u_merge``                 ``own_hold_*`` (3 registers)                   82    21    ``own_valid``                                       ``u_own_clock_gate``
``u_merge``                 ``header_*`` (4 registers)                     19    15    ``header_take``                                     ``u_header_clock_gate``
``u_merge``                 ``last_valid``, ``last_seq``, ``last_index``   51    42    packet recorded for that source distance            ``source_entry[1..3].u_clock_gate``
``u_merge``                 ``pair_*`` (3 registers)                       84    14    ``pair_complete``                                   ``u_pair_clock_gate``
``u_merge``                 ``slot_*`` (3 registers)                       84    13    ``own_hold_valid | pair_leaves``                    ``u_slot_clock_gate``
``u_merge``                 ``partial_address``, 16 partial products       204   5     ``slot_loaded``                                     ``u_partial_clock_gate``
``u_merge``                 ``wb_addr``, ``wb_data``                       140   5     ``partial_loaded``                                  ``u_write_back_clock_gate``
``u_xchg``                  ``next_symbol``, ``seq_current``,              20    18    ``commit_valid``                                    ``u_commit_clock_gate``
                            ``seq_last_symbol``
``u_xchg``                  ``current_seq``                                8     8     ``commit_zero``                                     ``u_sequence_clock_gate``
``u_xchg``                  ``held_seq``                                   8     8     ``token_take | token_create``                       ``u_held_clock_gate``
``u_xchg``                  ``sent_valid``, ``sent_seq``                   9     9     ``send_last``                                       ``u_sent_clock_gate``
``u_xchg``                  ``passed_seq``                                 8     8     ``master_pass``                                     ``u_passed_clock_gate``
``u_xchg``                  ``prescale``                                   10    10    ``timer_clear | timer_count``                       ``u_prescale_clock_gate``
``u_xchg``                  ``units``                                      16    16    ``timer_clear | (timer_count & (&prescale))``       ``u_units_clock_gate``
``u_xchg``                  ``settle_count``                               4     4     ``block_finished | (settle_count != 0)``            ``u_settle_clock_gate``
``u_xchg``                  ``read_index``, ``read_finished``              13    6     ``block_finished | read_launch``                    ``u_index_clock_gate``
``u_xchg``                  ``last_part``, ``rd_part``, ``rd_addr``        14    5     ``read_launch``                                     ``u_launch_clock_gate``
``u_xchg``                  ``return_index``                               12    5     ``block_finished | chain_rd_data_valid``            ``u_return_clock_gate``
``u_xchg``                  ``write_pair``                                 8     4     ``start_send | packet_end``                         ``u_pair_clock_gate``
``u_drop`` (ring_tx_clk)    ``start_good``, ``packet_type``,               6     6     ``packet_start``                                    ``u_start_clock_gate``
                            ``header_source``, ``returned``, ``full``
``u_drop`` (ring_tx_clk)    ``header_seq``                                 8     8     beat 1 of a packet                                  ``u_seq_clock_gate``
==========================  =============================================  ====  ====  ==================================================  ===============================

Three banks reload from other registers on every cycle:
``pilot_negative`` from the active Walsh set, the partial products from
the slot, and the write-back word from the partial products. Each changes
only in the cycle after its source loads, so its enable is its source's
load delayed by one register (``pilot_refresh``, ``slot_loaded`` and
``partial_loaded``, on the free clock). Each stage's ``chain_rd_data_out``
falls back to its chain input in the cycle after a valid word, so its gate
stays open in that cycle too.

The gated banks hold 1,533 bits, of which 493 are idle, and 1,040 bits that
are not idle load in few cycles and share a gate with idle registers of
the same enable. ``u_regs/core_rdata`` loads in exactly the cycles in which
it loaded before, together with the acknowledge, so it is as stable when
cfg_clk samples it as before and the crossing of section 3.4 is unchanged.

3.5.3 Registers left on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

132 idle registers stay on the free clock, for the reasons below.
Synchronizer stages must sample on every edge, and a crossing's source
keeps its own clock so that the crossing is launched as section 3.4 gives
it. An active bank is one whose low bits change on most cycles in which
the bank runs, so its gate would seldom close.

==========================================================  =====  ====  ========
Reason                                                      Banks  Idle  Power
==========================================================  =====  ====  ========
synchronizer stages                                         23     68    0.370 mW
crossing sources (Gray pointers and event toggles)          8      12    0.052 mW
active banks (``u_drop`` pointers, ``occupancy_previous``,  5      16    0.070 mW
``u_xchg/outstanding``)
banks of 1 to 3 bits                                        34     36    0.197 mW
==========================================================  =====  ====  ========

3.5.4 Expected power
~~~~~~~~~~~~~~~~~~~~

The expected saving counts only the 493 idle bits. For each, the register
clock pin and its leaf slot are removed, and for each gate its clock pin,
slot and balance cells are added. The register pins belong to the
sequential group and the rest to the clock network.

===============================  =========
Term                             Power
===============================  =========
idle register clock pins         -2.774 mW
their free leaf slots            -0.914 mW
47 gates                         +0.499 mW
saving                           3.19 mW
===============================  =========

The expected figures are listed below against the goals.

===================  ===========  ========  ========
Figure               Release 1.2  Expected  Goal
===================  ===========  ========  ========
block power          55.72 mW     52.53 mW  53.5 mW
top clock network    12.56 mW     12.15 mW  14.0 mW
===================  ===========  ========  ========

The margin to the block goal rests on the tree. If the tree builder keeps
its leaf count and spreads the free registers over leaves with fewer
sinks, the slots are not recovered and the block comes to 53.45 mW, 0.05
mW under the goal. The 1,040 bits that are not idle save (1 - d) of their
clock pin power in addition, which is not counted because their enables'
duty is known only from the gated netlist's analysis.

The gated layouts measured far less (record release-14, section 4.1). In
TG3 the block took 43.47 mW and the top's clock network 8.6 mW, because
the enables of the shared gates are high in only 0 to 2.7% of the cycles,
so the 1,040 bits that are not idle lose almost all their clock-pin power
as well. The tree builder's and the clock step's balance delays grew from
151 cells and 1.40 mW to 251 cells and 2.42 mW, 1.02 mW more against the
0.32 mW assumed above.

3.5.5 Tree and enable timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate is a sink of the trunk and branch tree, as the 37 gates of
release 1.2 are, and its registers form a gated branch that the tree
builder builds below its output. The clock step then delays every group
of registers, gated or free, at its root to within 0.08 ns of the latest
group's mean arrival (section 3.3), so a gate and its registers move
together. In release 1.2 a gate's clock pin arrived 0.49 to 0.70 ns ahead
of its registers at the slow corner and 0.19 to 0.26 ns at the fast
corner. The gate's pin is not a register clock pin, so it does not count in
the skew. A gated group that comes out later than the free registers moves
every other group later, and the latest flat insertion of release 1.2,
4.31 ns, leaves 0.79 ns to the cap of 5.1 ns.

The gate's latch closes at the edge at its own clock pin, so an enable
loses about 0.65 ns at the slow corner against a path of the same logic to
a register's D pin, and gets back the setup difference (0.14 to 0.21 ns on
GATE against 0.34 to 0.36 ns on D) and the removed multiplexer. Release
1.2's worst gating setup check was +1.000 ns (``u_regs/shadow[1]``). Most
new enables come straight from registers. The enables with logic are the
16-bit timer compare of ``u_units_clock_gate``, the err port's
``accept & err_first`` and the partitions' read valid into each stage's
``u_chain_clock_gate``, whose D paths had +0.47 to +0.56 ns in release 1.2.
At the fast corner the early gate edge adds 0.19 to 0.26 ns to an enable's
hold margin, less 0.06 ns for the gate's later hold requirement. Release
1.2's worst gating hold check was +0.425 ns.

In shift mode ``scan_en`` holds every gate open through its test enable,
so every gated register shifts at each shift clock. In capture mode the
gates follow their functional enables.

3.5.6 Resets
~~~~~~~~~~~~

An asynchronous reset loads each gated register whatever its gate does.
Every enable is 0 while its unit is in reset, because it comes from
registers or ports that the same reset clears or holds idle. In the first
cycle after a reset, a gate opens only for a load that the ungated register
would also have made. The three enable registers reset to 0, so
``pilot_negative``, the partial products and the write-back word do not load
in that cycle. Their sources are then in reset too, so they already hold
what an ungated register would have loaded. A co-simulation of each gated
unit against its release 1.3 form, over 200,000 random cycles with core and
register port resets, found no difference at the outputs (design review,
section 8).
A register port reset alone during a write in flight leaves the request
fields unchanged, and the core sees the request fall only through its
synchronizer, so every write enable changes at a ``core_clk`` edge (design
review, row G3).

4 Resets
========

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its own clock. In ``test_mode`` the
synchronizers are bypassed and each reset comes straight from its pin. A
two-clock structure is cleared when either of its domains is reset. The write
side of the rx buffer and the ring side of the drop buffer take the
asynchronous AND of both domains' reset pins, released in the side's clock, as
do the dropped beats and the occupancy check of the rx buffer's read side. The
rest of that read side, the core side of the drop buffer and both sides of the
own packet FIFO feed logic that their other domain does not reset, so each is
cleared asynchronously only by its own domain's reset, and by the other one at
an edge of its own clock after a two-stage synchronizer. The pointer
synchronizers of the drop buffer and the own packet FIFO have a third stage,
so that the reset is seen no later than the pointer it cleared. The surviving
side then sees the structure empty and drops any partial packet. The register
handshake follows the same rule. Its core side is reset by the core domain
alone, and its host side asynchronously by the cfg reset and at a ``cfg_clk``
edge by the core reset after a two-stage synchronizer. Only ``cfg_ack`` and
``cfg_rdata``, which no register samples, take the asynchronous AND of both
reset pins, so a core reset also clears ``cfg_ack`` at once, and a request
that the host still holds is served again after the release. The request word
has no reset. It is loaded from the port up to the second ``cfg_clk`` edge
after the request rises and then held until the request has been low for two
edges, so a cfg reset drops a transfer by taking the request down, which the
core sees only through its synchronizer. No port accepts
a transfer while the logic behind it is in reset.

The effect of each reset alone is given below.

``core_rst_n``
   Clears the error intake, the stage registers, the partitions' control,
   the sequence state, the token logic, the merge unit and the core register
   file (Walsh sets, steps, limits, and the sticky flags of ``STATUS`` bits 7
   to 14). It also clears the own packet FIFO, the
   drop buffer and the host side of the register handshake, so ``cfg_ack``
   falls and a register transfer waits for the release. An own packet in
   transmission is cut short and discarded downstream as too short, unless
   only its parity beat is left, and a
   held token is lost.
   ``err_ready`` and ``cfg_ack`` stay low during the reset. Afterwards the
   intake discards beats until one with ``err_first``, the running sequence is
   unservable, and sequences stay unservable until a commit has taken effect
   at a symbol 0. On the master the exchange timer restarts from 0, so
   ``token_new`` is accepted only after ``XCHG_TIMEOUT`` (section 5.3). Chip id
   and master bit survive, and forwarding on the ring goes on.

``ring_rx_rst_n``
   Clears the capture flops, the drop decode and the write side of the rx
   buffer, and with it the read side in the ring_tx domain. The dropped beats
   stop at once, and the rest of the read side stops at a ``ring_tx_clk``
   edge after a synchronizer, so the reader takes up to three more entries.
   The buffer's entries and their forward marks have no reset. An entry that
   the reader takes past the last write carries the clear mark that the
   writes ahead of it left, so it sends no beat and holds no own beat back.
   A packet being forwarded is therefore cut short at the output, whose last
   forwarded beat leaves at the fourth ``ring_tx_clk`` edge after the
   assertion at the latest, and an own packet is cut only ahead of a
   forwarded beat that was written before the assertion. An assertion that
   meets a ``ring_rx_clk`` edge can leave the entry and marks written at that
   edge at either value, and then one beat at the cut can be wrong or an
   own packet being sent can be cut. Afterwards the
   receiver writes idle beats until it has seen the frame bit low once, and
   the reader waits for the first entry again. The receiver looks for that
   low frame bit from the beat captured at the third rising edge of
   ``ring_rx_clk`` after the release, or the fourth when the synchronizer
   settles late.

``ring_tx_rst_n``
   Clears the output registers, the serializer, the read side of the rx
   buffer, the write side of the drop buffer and the read side of the own
   packet FIFO. With them it clears the rx buffer's write side, the drop
   buffer's core side and the FIFO's core side. The transmitter sends idle
   beats and the forwarded clock keeps running. An own packet in the FIFO is
   lost. While the reset lasts, the exchange logic drops its own packets at
   the ring's packet rate instead of waiting, so the chip's sending time does
   not grow (section 5.3). The receiver restarts as after its own reset.

``cfg_rst_n``
   Clears the host side of the register port, so a transfer in flight is
   dropped. It also clears chip id and master bit to
   0. These reach the ring and core logic as static values, so the board
   asserts ``cfg_rst_n`` only together with both ring resets and writes chip
   id and master bit again before it releases them.

Assertion is asynchronous, so no clock has to run to clear a register. The
minimum length is set by the slowest clock that must observe a reset through a
synchronizer. For every reset this is ``cfg_clk``, because the register port
samples the ring resets in ``cfg_clk`` and the host side of the handshake
takes the core reset through a synchronizer in ``cfg_clk``. One minimum is
kept for all four. Four ``cfg_clk`` cycles let the slowest synchronizer see
a reset on at least two edges with margin and cover the two-stage release in
every faster domain. **Every reset must be held for at least 80 ns.** The ring domains also
need their clocks running at the release, and ``ring_rx_clk`` runs whenever
the upstream chip's ``ring_tx_clk`` runs, also while that chip is in reset.
In ``test_mode`` no synchronizer stands between a reset pin and its
registers. A core reset of any length then clears the core domain as a long
one does, even a pulse that falls and rises between two ``core_clk`` edges.
The same holds for the two-clock structures. Each side that the other
domain's reset clears through a synchronizer also takes that reset pin into
its asynchronous reset while ``test_mode`` is 1, so a short pulse of either
reset clears both sides of the rx buffer, the drop buffer and the own packet
FIFO.

At power-up the host releases ``cfg_rst_n`` and ``core_rst_n`` first, writes
chip id and master bit while both ring resets are still asserted, and then
releases the ring resets. The first token is created with ``token_new`` once
the master shows ``exchange_timeout``, ``XCHG_TIMEOUT`` after the release of
its core reset.

5 Ring packets and token
========================

5.1 Ring words and packets
--------------------------

The framing follows the readout link of the EC-ASIC boards in *JEM-EUSO
prototypes for the detection of ultra-high-energy cosmic rays (UHECRs): from
the electronics of the photo-detection module (PDM) to the operation and data
analysis of two pathfinders*, section 4.4.3. The frame bit acts as the
transmit enable. It is high on every beat of a packet and low for at least one
beat between packets. The first beat carries a start bit and the last beat is
a parity beat.

A ring word is ``data[7:0]`` with the frame bit. A data packet has 36 beats and
a token has 3, laid out as in the table below.

==============  ===================================================
Beat            Content
==============  ===================================================
0               bit 7 start (1), bit 6 type (0 data, 1 token),
                bits 5:4 destination, bits 3:2 source, bits 1:0 zero
1               sequence number
2 (data)        bits 7:4 victim of the source chip, bits 3:0 column
3 + 2t (data)   tone t real gradient, t = 0 to 15
4 + 2t (data)   tone t imaginary gradient
35 (data)       parity
2 (token)       parity
==============  ===================================================

The parity beat makes each bit lane even over the packet, so the XOR of all
data bytes of a packet is zero. The destination field of a token is the
downstream chip and is ignored.

A receiver accepts only a packet that starts with the start bit, has exactly
the length of its type and passes the parity check. It commits nothing of a
packet before the parity beat. After a reset of its domain a receiver ignores
beats until it has seen the frame bit low. A chip strips the packets addressed
to it and drops a packet that returns to its source, with a status flag.

5.2 Transmission
----------------

Only the chip that holds the token sends its own packets, so a forwarded beat
never waits and the pass-through limit holds in every state. An own packet
starts only after an idle output beat and never in the beat just ahead of a
forwarded frame. If a forwarded frame starts while an own packet is being
sent, the own packet is cut short one beat ahead of it, so the frame bit is
low between the two. The forwarded packet passes whole, receivers discard the
cut packet as too short, and a collision flag is set.

5.3 Token protocol
------------------

One token circulates, and only the chip that holds it sends its own packets.
The token and every data packet carry the 8-bit number of the sequence whose
blocks they belong to. A chip's current sequence c is the ``err_seq`` of its
last accepted symbol-0 report. Only two comparisons of sequence numbers are
used, equality and "a is newer than b", which holds when (a - b) mod 256 lies
between 1 and 127.

A chip serves token(X) when X equals c, sequence c has ended with its readout
pending and not abandoned, and X is not the sequence that the chip served
last. Serving sends
the three foreign blocks, records X in ``last_served_seq``, clears the pending
readout and then passes token(X). The sequence number in ``err_seq`` may
repeat, as after a restart of the backchannel's count. A chip that passes
token(c) while the readout of c is pending and c is the sequence that it
served last first abandons that block, as described below for a newer token,
because the serve condition refuses every token(c) from then on. The rules
below are the ones checked by the ring protocol model (section 5.5).

A chip that is not the master applies the following rules when token(X)
arrives.

1. If it already holds a token or is sending, it discards token(X) and sets
   ``stale_token``.
2. Otherwise it holds token(X) and decides as follows, at once and again
   whenever its sequence state changes.

   * It serves when the serve condition holds.
   * It waits while X equals c, c is still running and c is servable. The
     hold timer counts only while the chip waits, not while it sends. When
     the timer reaches ``HOLD_LIMIT``, the token is discarded and not passed.
     Waiting ends early when c ends, and the chip then serves, or when c
     becomes unservable, and the chip then passes.
   * In every other case it passes token(X) at once. If a readout is pending
     and X is newer than c, the chip first abandons that block. The ring has
     moved past c and no token will ask for it again, so it is no longer
     served. Its own part still goes to the merge, and ``readout_pending``
     falls once that part has been read, within 7.5 us, so that reports are
     then taken again. A token older than c is passed and the pending block is
     kept.

The master applies the following rules when token(X) arrives.

1. If it holds a token or is sending, it discards token(X) and sets
   ``stale_token``.
2. If the token it passed last is still out and X is that token's number, the
   token has returned. The exchange timer stops and the master holds
   token(X + 1).
3. It discards any other token and sets ``stale_token``.

While the master holds token(X), it waits without a limit as long as X is
newer than c, or X equals c and c is still running. If X is newer than c
while the readout of c is pending, c can never end, so the master takes the
token as token(c). It serves when the serve condition holds and otherwise
passes token(X) at once, abandoning a pending block of c that it served last
as any chip does. Every pass records X as
the outstanding token, restarts the exchange timer from 0 and clears
``exchange_timeout``. When the timer reaches ``XCHG_TIMEOUT``,
``exchange_timeout`` is set and the timer stops.

The host recovers a lost token with ``token_new``. The command is accepted
only when the master holds no token and ``exchange_timeout`` is set, and it is
ignored otherwise. An accepted command creates token(c) at the master and
clears ``exchange_timeout`` and the outstanding token, so a late return of the
old token is discarded as stale. The master then applies its holding rules to
token(c).

A core reset clears the token state of its chip: the held token, a send in
progress, the pending readout, the served sequence, and the merge unit's
sequence window and duplicate filter. On the master it also clears the
outstanding token and ``exchange_timeout``, and the exchange timer restarts
from 0. After a core reset of the master, and at power-up, ``token_new`` is
therefore accepted only once ``XCHG_TIMEOUT`` has passed. A reset master that
created a token earlier could do so while another chip still holds the
previous token, which gives two senders. Chip id and master bit are in the cfg
domain and survive a core reset.

A reset of either ring domain loses the beats in the chip's rx buffer and own
packet FIFO, a queued token included, and the core state is kept. The token is
then recovered by ``token_new``. While the transmit side is in reset, the
exchange logic does not wait for the own packet FIFO. It drops its own packets
at the ring's packet rate, one header per 52 core cycles, so a ring reset
cannot stretch a chip's sending time beyond the figure used in section 5.4.

A receiver checks every data packet before it is merged. The packet's
sequence number must equal the current or the previous sequence of the merge
unit, which selects the step (section 2.4), or the packet is discarded with
``merge_seq_mismatch``. For each of the three other chips the merge unit keeps
the sequence number and index (16 x victim + column) of the last packet it
applied from that chip, 17 flops with the valid bit. A source sends its
packets in index order, so a packet is a repeat and is discarded without a
flag in the two cases below.

* The stored packet belongs to the current sequence and the new one to the
  previous sequence.
* The stored packet has the same sequence number and an index equal to or
  above the new one's.

A packet that returns to its source is counted with ``returned_packet`` and
not stored. The ring model reaches this case only through a corrupted header.

The ring must consist of four chips. Every 2-bit chip id then names a chip, so
a packet with a corrupted header is removed within one round by the chip named
as its source or destination. On its way it can still cut short an own packet
of the sending chip, which is a loss flagged as ``collision``. In a ring with
fewer chips than ids such a packet could circulate without end.

5.4 Exchange timing
-------------------

A data packet and its idle beat take 37 ring clocks, or 370 ns. A block of 256
packets takes 94.72 us, and one chip's three blocks and its token of 3 beats
plus one idle beat take 28,420 ring clocks, or 284.2 us. That is 40,161 core
cycles, about 39.2 units of 1024 cycles. A data packet passes a chip in at
most 7 ring clocks. The token is dropped at every chip and sent again through
the exchange logic and the own packet FIFO, which takes well under 1 us per
hop. A full exchange with every chip ready takes about 4 x 284.2 us = 1.14 ms,
against about 64 ms between sync symbols.

The master's timeout must outlast the three other chips, each of which may
wait for the whole hold limit and then send its blocks. With S for one chip's
sending time and L for the token's latency around the ring, the relation is

   ``XCHG_TIMEOUT`` > 3 x (``HOLD_LIMIT`` + S) + L.

S is 39.2 units and L, four token hops of at most 1 us each, is under one
unit, so in register units the relation reads ``XCHG_TIMEOUT`` >
3 x ``HOLD_LIMIT`` + 119. The reset values, 4096 and 1024 units (29.7 ms and
7.42 ms), give 4096 against 3191 and leave 905 units, or 6.6 ms, to spare.
The factor 3 is needed. With ``XCHG_TIMEOUT`` just above ``HOLD_LIMIT`` + S
the ring model finds two senders after a core reset of the master
(counterexample C3 in section 9.1). The block does not check the relation, and
the host keeps it when it writes either register.

5.5 Protocol models
-------------------

The token protocol and the transmit pipeline were model-checked in Murphi
before their RTL was written. The message model ``ring_message`` covers the
token, the data packets and their receivers on the ring from power-up on,
with lost, duplicated and corrupted packets and tokens and resets of one
domain. A message that a state does not expect is an error. The cycle model
``tx_router`` covers the path from the capture flops through the rx buffer and
its pointer synchronizer to the output register, with a synchronizer sample
that may settle to the old pointer. The checks, state counts and run times with
3 verifier threads are listed below.

================  ======================================  =========  ========
Model             Checks                                  States     Time
================  ======================================  =========  ========
``ring_message``  one sender at a time, no forwarded      3,502,431  67 s
                  packet into a sending chip, each
                  packet applied once with its own step,
                  the token returns to the master, every
                  chip reaches the last sequence
``tx_router``     no entry read before it is written,     1,445,998  5 s
                  none skipped or repeated, no gap once
                  reading started, no forwarded packet
                  split or merged, no overrun, occupancy
                  error only on a real fault,
                  pass-through bound
================  ======================================  =========  ========

The message model has three chips with chip 0 as master, one packet per block,
a hold limit of one tick, a timeout of 7 ticks, links four messages deep and at
most two faults per run. Sequence numbers are taken modulo 8, and a is newer
than b when (a - b) mod 8 lies between 1 and 3, which orders every pair of
numbers that occurs in a run as the 8-bit rule of section 5.3 does. A run
starts at power-up with no report taken, so the host may write ``token_new``
before the first symbol 0. A chip's c reads 0 until it accepts a symbol 0,
after power-up as after a core reset. The host sends two sequences, both
numbered 7, as after a restart of the backchannel's count. The first is older
than the token(0) that a ``token_new`` before any report makes, and a chip that
served the first finds its pending readout of the second carrying the number
that it served last. No readout is pending before the first sequence, so every
chip accepts its symbol 0 in the same step, and a chip reset before that step
runs the first sequence unservable. With ``SECOND_SEQUENCE`` set to 0, the
number that c reads after a core reset of the master during the first
sequence, the message model also reports no error, in 4,404,627 states
(75 s on 4 threads), and with both sequences numbered 0 in 8,567,161 states
(162 s).

The cycle model has an rx buffer of 8 entries, packets of 2 beats and serial
numbers modulo 16. Deadlock detection is off, because a bounded run ends in a
quiet state, and progress is checked by the two liveness properties instead.

Both models were cut down to stay under five minutes. The message model leaves
out the fourth chip, blocks of more than one packet (order within a block is
checked only through the duplicate filter), more than two sequences (after the
last one the master passes a newer token at once instead of waiting for the
next), sequence numbers more than three apart (as after a core reset of the master far from
sequence 0), chips that accept the first symbol 0 at different times, more than
two faults per run, more than one duplicate in flight, duplicated tokens that
are not back to back, corrupted packets whose parity still checks, the
capacities of the own packet FIFO and the drop buffer, register writes during
operation and the length of a core reset. Its time is abstract, one tick per
packet, with a sequence lasting at least one tick. The cycle model leaves out
the Gray code itself (a sample returns the old or the new pointer), ring resets
in mid-packet, the drop path, frequency offsets beyond a single lost rx edge
and the full depth of 256 entries.

``make model`` builds and runs both models outside CI. A run fails on any
error, on a run time over 300 s, or when rumur does not report "No error
found".

6 Floorplan
===========

The block is a strip at 4:1 between the precoder on the north edge and the
backchannel block on the south edge. Ring ports, the core clock and the scan
ports enter at the east end, next to the pad ring, and the register port
enters at the west end.

The floorplan is derived from the first synthesis of each level, because the
logic did not come out at the estimated cell counts. With ``LANES`` = 8 a
partition has 4,124 cells against the estimate of 12,000, about a third of
it, and the top about 17,400 against 13,000. The block as a whole has about
34,000 cells where 61,000 were estimated. The utilization targets of the
requirements, 53% in a partition and 50% at the top, set each level's
outline. They are taken on the placed netlist before the clock tree, and the
final figure, with the tree, hold and ECO cells, is given beside it.

Utilization is standard-cell area without fill and decap, divided by the core
area less macro footprints with their halos, partition footprints and gaps
that hold no cells. Such a gap, a plain channel, is core outside the macros
and their halos where no cell can stand: no row reaches it, or a hard
placement blockage covers it. The requirements (section on targets) hold
plain channels to 40 um. Rows that the placer leaves without cells are
placeable area, counted in the free area, and have no limit; the floorplan
check reports their largest square.

6.1 Partition
-------------

The 256x64 SRAM is 784.48 x 118.78 um. The stack positions are SRAM0 at the
north edge to SRAM3 at the south edge. The stack lies against the west edge
of the core, so each SRAM has its 10 um halo on the east side only. SRAM1 and
SRAM2 stand back to back, so six halos lie between and around the four
macros, and the stack with its halos takes 794.48 x 535.12 um.

From north to south the stack holds banks 0, 2, 1 and 3, turned R0, MX, R0
and MX so that their pin edges face two logic bands. Band A lies between the
first two SRAMs and faces banks 0 and 2, and band B lies between the last two
and faces banks 1 and 3. The RTL pairs the banks by their position in a lane
slot, so lanes 0 to 3 serve banks 0 and 2 and lanes 4 to 7 serve banks 1 and
3. In this order each lane group and its two banks share one band, and no
operand crosses the stack. The readout and operand chains run bank by bank
within a band. The readout chain runs from bank 2 to bank 0 and from bank 3
to bank 1, so each band hands one 64-bit word toward ``rd_data``.

The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so no signal
crosses the stack from north to south. A column of standard-cell rows on the
east side of the stack, 99.84 um wide, joins both bands to the south edge on
Metal2 and Metal4. It holds the port registers, the gates that join the two
bands' readout words and the partition's clock trunk. The partition pins lie
on the south edge at its foot, with the commands toward the west, the clock
and resets in the middle and the readout and status toward the east.

During global placement a region holds band A's cells (banks 0 and 2, lanes
0 to 3 and their clock gate) north of SRAM2, and a second region of five
column rows holds the 64 gates that drive ``rd_data``. The global placer
fences only the regions of voltage domains, so both are made as voltage
domains on the core's own supply. They are removed before legalization, and
the tree and hold buffers can go anywhere.

The partition's sizes are derived from its first synthesis (3,976 cells,
979 flip-flops) in the table below. The first outline added six rows to the
53% outline and placed at 47.4%. It was then brought back to the 53%
outline, which places at 52.3% (Picotee-VCT Design Review, section 4).

===========================  ===============================================
Item                         Value
===========================  ===============================================
logic without ABC buffers    73,600 um2
scan swap                    979 x 14.5 um2, 87,800 um2 in all
tree and repair, 18%         103,600 um2
placeable area at 53%        195,400 um2
SRAM stack with halos        794.48 x 535.12 um = 425,100 um2
core width                   894.72 um, stack and a 99.84 um column
core height                  620,500 / 894.72 = 694 um, 184 rows, 695.52 um
die                          904.32 x 703.08 um = 635,810 um2
bands A and B                79.38 um (21 rows) and 81.02 um
placeable area               196,929 um2 of rows
placed cells                 103,040 um2, 52.3% before the tree
final cells                  129,427 um2 with tree, hold and ECO cells, 65.7%
===========================  ===============================================

6.2 Top
-------

The partitions stand in a row along the north edge of the core, R0, from
its west edge, with 20.16 um gaps between them that hold no cells. Their
pins face the south strip below them, which runs the full length of the
block. The east region, 184.32 um wide, lies beside ``u_part3`` and the
strip's east end. The top's logic is laid out along the strip in the order
of the data, as the table below gives. The ring capture and transmit columns
stand at the east edge beside the ring pins, with the rx buffer at the
strip's foot next to them. The error intake and the exchange logic sit
above the ``err_`` pins west of the rx buffer, at the head of the ``upd``
bus and the tail of the readout chain. The merge unit and the write-back
registers take the east region below the ``wb_`` pins. The channel stages,
the ``upd`` and readout buses and the core clock trunk run along the strip
under each partition. The register port enters at the strip's west end,
above the drop buffer.

==========================  ================================  =========================
Region                      Logic                             Ports
==========================  ================================  =========================
east edge, y 150 to 250 um  ring capture and transmit         ``ring_`` on Metal5
                            columns, forwarded clock
east region                 merge unit, write-back            ``wb_`` on the north edge
                            registers, ring, drop and own
                            packet queue logic
strip under ``u_part2``     error intake, exchange logic,     ``err_`` on the south edge
and ``u_part3``             stage 3
strip under ``u_part0``     register port, stage 0            ``cfg_`` on the west edge
to ``u_part2``              to stage 2
strip foot                  drop buffer at the west end, rx
                            buffer under ``u_part3``
==========================  ================================  =========================

The width of the die is the sum of the partition row and the east region, as
derived below. The east region is what is left at 4:1 once the height is set
by the utilization.

=================================================  ============
Item                                               Width (um)
=================================================  ============
core margin, west                                  4.8
four partitions                                    4 x 904.32
gaps between partitions                            3 x 20.16
east region                                        184.32
core margin, east                                  4.8
die, on the site grid                              3,871.68
=================================================  ============

The lock's bound of 3,750,000 um2 at 4:1 gives a die of about 3,871 x 968 um.
At that height the top placed at 48.0%, so the die is two rows lower,
3,871.68 x 960.12 um (4.03:1, 3,717,277 um2), which placed at 48.4 to
50.2% in the runs of the final floorplan. The
partitions are 703.08 um high, so the south strip is about 240 um high below
their halos.

The two 256x32 SRAMs are 702.83 x 136.97 um. They lie at the foot of the
south strip, mirrored about the x axis (MX) so that their pin edges face
north into the strip. The rx buffer ends on the line of the partitions' east
edge (x 2,979.4 to 3,682.2 um), where its write clock is reached from the
capture column's tree within the lanes' budget (section 3.2). The drop
buffer lies at the strip's west end (x 4.8 to 707.6 um), where only the
register port and stage 0 need the strip above it. Both span y 3.78 to
140.75 um and leave about 92 um of rows above them. The drop buffer is
written in the ring transmit clock (10 ns) and read in the core clock, so
its 3 mm from the ring logic and the merge unit costs no more than the
registered wires between them. Lying side by side in the middle of the
strip, the SRAMs left those 92 um of rows for every bus between the error
intake and the west partitions, and global routing overflowed there
(Picotee-VCT Design Review, section 4). The first plan stood both SRAMs
upright in the east region around one 95.5 um ring band, and that band
overflowed at global route (Picotee-VCT Design Review, section 3).

The ring pins lie on Metal5 on the east edge, centred 200 um above the core's
south edge, 2.52 um apart, with each forwarded clock among its lanes. The
capture registers and the transmit registers stand in columns next to
them. The transmit registers, their port buffers and the forwarded clock's
inverter and delay cell are placed in one column 10 um inside the east core
edge, in pin order, one row each, so that all ten transmit pins see equal
wires. The core clock, the resets, ``test_mode`` and the scan ports lie on
the east edge below the ring pins. The 81 ``err_`` ports lie on the south
edge over the 480 um that end 10 um west of the rx buffer's halo. The 141
``wb_`` ports lie on the north edge over the east region, the only stretch
of that edge the partitions leave, on Metal2 and Metal4 in turn, 1.2 um
apart and 2.4 um apart on each layer. The ``cfg_`` ports lie on the west edge between the drop buffer's
halo and the partitions' halo, from 155.8 to 238.3 um, because the
partitions leave no horizontal track free at the level of their pins and the
drop buffer blocks Metal1 to Metal4 below.

The transmit bits leave through a register, whose clock-to-output delay the
single inverter of the forwarded clock does not match. A delay cell
(``sg13g2_dlygate4sd2_1``) is therefore placed between that inverter and the
``ring_tx_fwd_clk`` port at the floorplan, and after the clock tree two
buffers (``sg13g2_buf_1`` and ``sg13g2_buf_2``) follow it. These cells are
kept from repair and port buffering. With one corner loaded at a time, the
delay cell alone left the window's setup slack at 0.00 ns at the slow corner
and its hold slack at 0.29 ns, and with the buffers they were 0.11 and
0.17 ns (slow) and 0.10 and 0.27 ns (fast), on placement parasitics after
the tree.

The top's grid adds TopMetal2 straps, 10 um wide, along the strip. VDD and
VSS alternate 35.36 um apart, which keeps far more than the 5 um of TM2.bR,
and vias join them to the partitions' TopMetal1 supply pins. TopMetal1 straps
feed the rows between the blocks. The SRAMs' Metal4 supply pins run north to
south like TopMetal1, so Metal5 straps 2 um wide at a 20 um pitch cross each
SRAM and join its pins to the TopMetal1 straps above.

The top's outline is derived below from its placed netlist (run C13 of the
top's run table) and the lock's bound.

===========================  ===============================================
Item                         Value
===========================  ===============================================
core                         3,862.08 x 952.56 um = 3,678,923 um2
partitions with halos        3,687.76 x 713.08 um = 2,629,681 um2
256x32 SRAMs with halos      712.83 x 146.97 + 722.83 x 146.97 = 211,010 um2
placeable area               838,538 um2 (floorplan check)
placed cells                 406,084 um2, 48.4% before the tree
final cells                  477,247 um2, 56.9% with tree, hold and ECO cells
===========================  ===============================================

The partitions' halos cover the gaps between them, and the west partition
and the SRAMs lie against the core's edges, where their halos are cut off.
Rows reach every part of the core outside the macros and their halos, so
the top has no plain channel wider than one bin of the floorplan check
(3.78 um, at the core's east edge). The placer leaves the rows beside and
above the drop buffer sparse, where only the drop buffer's data pins and
the register port pull cells: their largest square without cells is
102.06 um on the placed layout of E7 and 79.38 um with the tree, repair
and ECO cells.

6.3 Spare cells
---------------

Both levels carry spare cells for fixes that change only the metal layers.
A late fix of the usual kind (a missing or inverted term of a condition, a
changed select, one more state bit or pipeline register, a new enable on a
register bank, a long net driven again) takes at most six gates, two
registers and one clock gate. One group of spares is sized for one such fix
or two smaller ones, and is made of the cells below. Every spare has a tie
cell of its own on all its inputs (``sg13g2_tielo``), so that a fix frees
one spare without touching another, and its outputs are left open. The
registers are the design's own scan flip-flop with reset, held in reset by
the tie.

=====  ======================  ======  ===================================
Kind   Cell                    Count   Builds
=====  ======================  ======  ===================================
inv    ``sg13g2_inv_2``        2       inversions, polarity fixes
nand   ``sg13g2_nand2_2``      2       AND and OR terms, with the inverters
nor    ``sg13g2_nor2_2``       2       AND and OR terms, with the inverters
mux    ``sg13g2_mux2_2``       1       a changed select or a hold path
dff    ``sg13g2_sdfrbpq_1``    2       state bits and pipeline registers
icg    ``sg13g2_slgcp_1``      1       a new enable of a register bank
buf    ``sg13g2_buf_4``        1       a long or loaded net driven again
=====  ======================  ======  ===================================

Groups stand where a change is most likely, each at the unit's cell nearest
to the unit's centroid, and evenly over the rest of the logic. Each group is
named ``spare_GROUP_KINDn``, with the tie ``spare_GROUP_KINDn_tie`` on the
net ``spare_GROUP_KINDn_tied``, so that an ECO script finds them by name.

==========  ======  ======================================================
Level       Groups  Places
==========  ======  ======================================================
partition   5       the controller (``ctrl``), and the logic nearest to the
                    centre of each quarter of the die (``spread0`` to
                    ``spread3``), in the two bands of lanes and banks
top         13      the register port and its decode (``regs``), exchange
                    and token control (``xchg``), the merge unit
                    (``merge``), the ring framing of each direction
                    (``ring_tx``, ``ring_rx``), and eight along the south
                    strip at equal steps (``strip0`` to ``strip7``)
==========  ======  ======================================================

A group takes 330.2 um2 with its ties, and leaks 4.0 nW at the typical
corner and 15.9 nW at the slow corner by the cells' Liberty figures. The
table below gives the cost of all spares at each level.

==========  =========  ===========  ================  ================
Level       Cells      Area (um2)   Share of cells    Leakage, slow
==========  =========  ===========  ================  ================
partition   110        1,651        1.3%              79 nW
top         286        4,293        0.9%              207 nW
==========  =========  ===========  ================  ================

The spares draw no switching current, so they leave the static IR drop of
either level where it was (section 7).

Up to release 1.1 the spares were added by an ECO on the routed layouts.
From release 1.2 the flow places them right after global placement, once
the scan chains are stitched, so the spare registers stay off the chains.
Each group is put down at its place given above, the detailed placer moves
its cells into legal sites nearby, and from then on the spares are placed,
routed and signed off with the rest of the logic. The partition holds 110
spare cells with 55 tie nets, and the top 286 cells with 143 tie nets.
Once the new cells' supply pins are joined, every spare other than the
registers, every tie cell and every tie net is marked dont_touch, so that
repair and resizing leave them alone. The supply pins are joined first
because ``global_connect`` passes over dont_touch cells. The spare
registers are not marked, because the clock tree builder stops on a
dont_touch register (ODB-0370).

6.4 Metal-only change of release 1.3
------------------------------------

Release 1.3 adds the sticky flag ``exchange_timeout_seen`` (``STATUS`` bit
14, interface section 6.3) to the routed top of release 1.2, in the metal and
via layers alone. The register lives in ``vct_regs`` beside
``stale_token_sticky``:

.. code-block:: verilog

   exchange_timeout_seen <= exchange_timeout | (exchange_timeout_seen & ~clear_status);

It is cleared by a core reset, and its read value joins bit 14 of the
``STATUS`` read data. The partitions, the ports, every cell's place and the
base layers stay those of release 1.2.

The netlist change is built from the spares of the ``regs`` group. The
register takes ``exchange_timeout`` whenever ``clear_status`` is high and
``exchange_timeout | exchange_timeout_seen`` otherwise, so one NOR, one
inverter and the multiplexer build its next state. The read data register
``core_rdata[14]`` loads the complement of ``read_value[14]`` through an
AOI cell that also holds it while no read is served, so that cell's input
is replaced by ``~read_value[14] & ~(status_address & exchange_timeout_seen)``,
which two NANDs and an inverter build. The spares used are listed below.

==================  ======================  ==================================================
Spare               Cell                    Connection
==================  ======================  ==================================================
spare_regs_nor1     ``sg13g2_nor2_2``       ``exchange_timeout``, ``exchange_timeout_seen``
spare_regs_inv0     ``sg13g2_inv_2``        complement of the NOR: timeout or seen
spare_regs_mux0     ``sg13g2_mux2_2``       S = ``clear_status``, A0 = timeout or seen,
                                            A1 = ``exchange_timeout``
spare_regs_dff0     ``sg13g2_sdfrbpq_1``    D = mux output, Q = ``exchange_timeout_seen``
spare_regs_nand0    ``sg13g2_nand2_2``      STATUS decode, ``exchange_timeout_seen``
spare_regs_nand1    ``sg13g2_nand2_2``      complement of ``read_value[14]``, NAND0
spare_regs_inv1     ``sg13g2_inv_2``        drives the AOI input of ``core_rdata[14]``
==================  ======================  ==================================================

A group was sized for six gates, two registers and one clock gate
(section 6.3), and this change takes six gates and one register. One NOR,
one register, the clock gate and the buffer stay spare.

The nets that the new logic joins are found in the release 1.2 database by
their function, which the ECO's query script computes from the cells'
Liberty functions back to register outputs. A net must also have room for
its new loads under the fanout limit of 8. The nets found are listed below.

=========================  ===========================  ==================================
Term                       Net in release 1.2           Loads before and after
=========================  ===========================  ==================================
``exchange_timeout``       ``exchange_timeout``         4, 6
``clear_status``           ``u_regs/_0193_``            5, 6
STATUS address decode      ``u_regs/_1416_``            2, 3 (exact whenever a read is
                                                        served)
complement of read data    ``u_regs/_1336_``            1, 1 (moves from the AOI to NAND1)
=========================  ===========================  ==================================

The register's clock, reset and scan enable come from nets of the trees
that serve ``stale_token_sticky``, taking on each tree the net with room
for a load whose nearest load lies nearest to the spare. The clock is
``clknet_leaf_0_core_clk_regs``, a free-running core clock leaf driven by a
``sg13g2_buf_4`` with three registers and one tree load. Every free leaf
closer to the group already drives eight sinks, and the registers around
the group are clocked by the Walsh set's clock gates. The new sink lies
about 310 um from the leaf's nearest register and 400 um from its driver,
so the leaf's load rises from about 50 to 110 fF. At the fast corner its
registers arrive at 1.67 ns, and the added load is expected to delay the
leaf by about 0.05 ns. This stays within the insertion delay range of the
top (1.65 to 2.02 ns fast, section 3.1), so the flat skew is not expected
to move. The clock slew at the typical corner is expected to rise from
0.07 ns to about 0.135 ns at the new register, close to the limit of
0.150 ns. If the routed leaf exceeds about 0.145 ns, the buffer spare
drives the register's clock pin from beside it. The reset is
``u_regs/net1648`` of the core reset tree, which serves six registers of
the Walsh set 10 um away, and the scan enable is ``u_regs/net3414``.

Full scan holds after the change. The register joins chain 1 after a
register of its own clock leaf, so that the shift path into it sees no
skew, and of those links the one with the least detour is taken:
``u_xchg/units[10]`` to ``u_xchg/units[9]``, both about 440 um west of the
group. Chain 1 grows from 3,311 to 3,312 registers and its order is
otherwise unchanged. The link beside ``stale_token_sticky``, 215 um away,
was rejected because that register's leaf arrives about 0.28 ns before the
new register's at the fast corner, which left an estimated 0.01 to 0.03 ns
of hold slack in shift. Shift is timed with the new links in the
``shift`` mode.

Each used spare's tie net loses its last load. The tie cell stays placed,
because removing it would change the base layers, and it keeps its net,
which then has no load and no wire. The structure check finds no fault in
a driven net without loads, and the netlist comparison of the sign-off
command keeps the tie cell, which it would count as removed if its output
were left open (run SE1 of record eco-13).

The routing expected before the run is given below, as the distance from
the new pin to the nearest pin of each net that exists already, or the
span of each new net.

=======================================  ==========  ====================================
Net                                      Added wire  Path
=======================================  ==========  ====================================
``exchange_timeout``                     490 um      from ``u_regs/_4597_`` west to the group
``u_regs/_0193_``                        140 um      from ``u_regs/_2535_`` east
``u_regs/_1416_``                        10 um       already passes the group
``u_regs/_1336_``                        390 um      from ``core_rdata[14]``'s read logic east
AOI input of ``core_rdata[14]`` (new)    475 um      from the group west
``clknet_leaf_0_core_clk_regs``          310 um      from ``step_shadow[3]`` east
``u_xchg/units[10]``                     440 um      scan link east to the group
``exchange_timeout_seen`` (new)          470 um      in the group, and back west to
                                                     ``u_xchg/units[9]``
reset and scan enable                    45 um       within the group
five local nets inside the group         140 um
total                                    2,910 um    about 3.2 to 3.8 mm once routed
=======================================  ==========  ====================================

Fifteen nets change their pins: seven new ones and eight that exist. Their
wires are removed and routed again, and the seven tie nets of the used
spares lose their wires. The detailed router may also move up to two
neighbouring nets for each changed net where it repairs spacing, so at
most 45 nets are expected to be rerouted, with 22 as the likely figure.
The sign-off goal holds ``nets_rerouted`` at 52, the 45 and the seven tie
nets.

The new paths are short against the core clock period. The longest runs
from ``exchange_timeout`` through 490 um to the register (about 1 ns at the
slow corner), and from the register through the three read gates and
475 um to ``core_rdata[14]``. The existing read path of bit 14 gains about
870 um and two gates. Its ``u_regs/_3743_`` (``sg13g2_a22oi_1``) then
drives about 72 fF instead of 23 fF, with a slew of about 0.7 ns at the
slow corner, so the path loses about 0.7 ns and its slack against the
7.0 ns bound of the register crossing falls from 2.09 to about 1.4 ns.
Hold at the fast corner is closest on the shift path into the new
register, about 0.13 ns, and on the paths from ``exchange_timeout``, which
are launched at 1.66 ns and pass at least one multiplexer and 490 um of
wire (about 0.2 ns or more). No cell can be added or resized, so a missed
path can only be mended by connection, such as another clock leaf or scan
link.

The new nets to gate inputs are up to 490 um long, and no diode can be
added. The router's antenna check runs after detailed routing, and a net
that it flags gets jumpers to a higher layer (``repair_antennas
-jumper_only``) and is routed again. The strict antenna deck must still
show no marker on the layout.

The new flag follows ``exchange_timeout`` as the RTL of release 1.3 asks,
so a master that is made a slave while its core runs keeps both bits set
until its next core reset, because every clear of ``exchange_timeout``
needs the master bit. The board therefore asserts ``core_rst_n`` while it
changes the master bit (interface, section 6.1).

The change runs as a flow variant of the top on a copy of release 1.2's
final database. While the router runs, the clock tree's non-default rules
take the kit's spacing, which the layout keeps everywhere, and every net
whose shapes the router left as they were gets release 1.2's wire back, so
that only the changed nets differ from release 1.2 (record eco-13,
section 2). Its sign-off configuration includes the locked limits and
freezes the base layers, placement, ports, pins, pin order and outline
against that database, with no cell added, removed, moved or resized.
Equivalence is proved against the patched RTL, resynthesized with the
top's flow settings.

7 Power
=======

Partitions use Metal1 rails, Metal5 straps across their SRAMs, whose supply
pins stand upright on Metal4, and TopMetal1 straps, which are also their supply
pins. The top adds TopMetal2 straps along the strip, connected to the
partitions' TopMetal1, and its supply pins are the TopMetal2 strap ends at the
east and west edges.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. A partition may drop 1.5% and the top 1.5%. DC currents stay
within the electromigration limits of the kit's LEF, as checked by the
project's own script.

Where either of two TopMetal2 lines is wider than 5 um and they run side by
side for more than 50 um, they keep 5 um apart (the kit's rule TM2.bR). This
holds for power straps and rings as well as for signals.

8 Test
======

The design has full scan. Every register bank with a common enable is clocked
through a clock gate (``sg13g2_slgcp_1``) whose test enable is ``scan_en``, so
every gated clock runs in shift. Chains never mix clock domains, so no lockup
latch is needed. The chains are listed below, and the flow stitches them.

=====  =========================  =========================================
Chain  Domain                     Content
=====  =========================  =========================================
0      ``core_clk``               the four partitions in series, west to east
1      ``core_clk``               top core logic
2      ``ring_rx_clk``            ring receiver
3      ``ring_tx_clk``            ring transmitter, drop buffer write side
4      ``cfg_clk``                register port
=====  =========================  =========================================

The scan ports lie at the east end. In ``shift`` mode the reset synchronizers
are bypassed, so scan controls every reset pin. A reset pin that also reaches
another clock domain (the far side of a two-clock structure, a ring reset
state synchronizer) is held released for the whole shift, so in ``shift`` it
is timed against its own domain only.

The spare flip-flops and clock gates of section 6.3 are on no chain. A
change that takes one into the logic stitches it into a chain of its
domain, as release 1.3 does with ``spare_regs_dff0`` on chain 1 (section
6.4).

9 Verification
==============

The top testbench is self-checking against the reference model and runs the
cases below. Its ring model also checks that every frame on ``ring_tx`` is
no longer than its type, and that every forwarded packet leaves whole at the
pass-through of the first one after a ring reset. Each is started with ``+test=NAME``. The ring model of the
testbench plays the three other chips and flags an own packet of the chip
while another chip holds the token. Every run starts with 100 ns in which
all resets are released and the clocks run, so that its first reset asserts
every reset synchronizer from a known level, also from random power-up
values in the gate-level runs.

====================================  ==============================================
Run                                   Checks
====================================  ==============================================
``workload``                          back-to-back sequences on four chips, prints
                                      ``FIGURE sync_cycles`` (at most 520) and
                                      ``FIGURE passthrough_clocks`` (at most 7)
``resets_alone``                      each reset alone in mid-traffic, and an access
                                      on every port in the first cycle after it;
                                      ring resets with the line idle after
                                      returned and bad packets set no flag
``resets_min_length``                 every reset at 80 ns, alone and together,
                                      from a random state
``reset_in_transfer``                 each reset in each cycle of a transfer
                                      between clocks
``phase_sweep``                       rx to tx phase swept across the sampling edge
``seq_boundary_late_token``           early symbol-0 report with a late token,
                                      repeated data packets on both sides of the
                                      sequence boundary; a newer token during the
                                      own block's write-back, which is still
                                      written whole before reports are taken; a
                                      later sequence that carries the number
                                      served last is given up at its token,
                                      which passes once, and the next token is
                                      held while its sequence is servable
``core_reset_mid_sequence``           next sequence's gradients against the model,
                                      core reset of the master and of a chip that
                                      has passed the token; after a collision,
                                      core and ring_tx resets set no flag
``ring_reset_mid_packet``             each ring reset at every beat of a packet
``register_writes_mid_sequence``      Walsh, step, commit and chip id writes in
                                      mid-sequence and mid-exchange; a forwarded
                                      packet at each of the 37 beat phases of the
                                      own packet stream, which passes whole after
                                      an idle beat while the own packet is cut;
                                      18 ``ring_rx_rst_n`` pulses of 80 to 100 ns,
                                      7 to 11 ring clocks after such a packet,
                                      after which every frame is a whole own
                                      packet, also when the reader takes an
                                      entry that the writer left unwritten
``token_recovery``                    lost, held, repeated and stale tokens, a
                                      newer token against a pending block, timeout
                                      and ``token_new``; a master at power-up whose
                                      returned token is newer than its first
                                      pending sequence serves that sequence,
                                      gives up a following sequence with the
                                      same number and serves the next one
``core_reset_pulse_test_mode``        core reset pulse of 2 ns between two
                                      ``core_clk`` edges in ``test_mode``, in the
                                      middle of the own block's readout from
                                      ``u_part3``, then the next sequence's blocks
                                      and write-back against the model; after
                                      that serve, a core and then a
                                      ``ring_tx_rst_n`` pulse of 1.5 ns between
                                      all clock edges, after which nothing
                                      leaves ``ring_tx`` and nothing old is
                                      merged. A returned packet before the
                                      ``ring_tx_rst_n`` pulse and another before
                                      a ``ring_rx_rst_n`` pulse set no flag
                                      after the clear, and a packet after the
                                      ``ring_rx_rst_n`` pulse is forwarded whole
``exchange_timeout_seen``             release 1.3 only: ``STATUS`` bit 14 on a chip
                                      that is not the master, after a timeout that
                                      a late token clears before the read, with
                                      ``clear_status`` alone and together with
                                      ``token_new``, and across a ``cfg_rst_n`` and
                                      a core reset in mid-sequence
====================================  ==============================================

The run ``exchange_timeout_seen`` and its case are written by patches of the
bench and the model that the release 1.3 build applies to a copy, because
the bench of release 1.2 stays as it is. The patched bench reads its cases
from the folder given by ``+cases=``.

9.1 Model counterexamples
-------------------------

Each counterexample of the protocol models (section 5.5) is checked by the
bench runs listed below. C3, C4, C5, C7 and C8 come from rules that were
weakened on purpose to see each model fail, and ``make model`` was also seen
to fail on such copies. C9 comes from the master rule of release 1.4, which
the model failed on once its first sequence could differ from the token, and
C10 from the serve rule of release 1.5, which it failed on once its two
sequences carried the same number.

====  ===========================================  ================================
Id    Failing case                                 Run
====  ===========================================  ================================
C1    a header corrupted to an id that no chip     ``ring_reset_mid_packet``,
      has circulates and cuts the master's own     ``workload``. Damaged packets
      packet                                       are removed within one round
                                                   of four chips, and a cut own
                                                   packet is flagged only as
                                                   ``collision``
C2    a repeated token reaches a lagging chip      ``token_recovery``. A back-to-
      after that chip passed the first copy and    back repeat is passed on or
      finished the sequence, giving two senders    discarded with ``stale_token``
C2b   as C2 with a per-sequence record of          ``core_reset_mid_sequence``. The
      handled tokens, which a core reset clears    chip passes the repeat, since
                                                   its sequence is unservable
C3    ``XCHG_TIMEOUT`` of ``HOLD_LIMIT`` + S + 1   ``core_reset_mid_sequence``,
      and a core reset of the master give two      ``token_recovery``, with the
      senders after ``token_new``                  C3 sequence at the reset values
C4    a data packet repeated by the ring is        ``seq_boundary_late_token``
      applied twice without the index rule
C5    without the abandon rule a block passed by   ``token_recovery``
      a newer token stays pending and the
      reports stall for good
C6    a token circles in zero time                 none, a fault of the model only
C7    a reader that compares the pointer every     ``phase_sweep``. No idle beat
      clock stalls in the sampling window and      appears inside a forwarded
      puts an idle beat inside a packet            packet at any phase
C8    an occupancy check on any change fires in    ``phase_sweep``.
      the sampling window without a fault          ``rx_occupancy_error`` stays
                                                   clear at every phase
C9    a master whose returned token is newer than  ``token_recovery``, from
      its pending sequence waits for good, after   power-up. The reset of the
      ``token_new`` at power-up or after a core    master in mid-sequence is not
      reset of the master                          run
C10   a chip whose pending sequence carries the    ``token_recovery`` (the master)
      number it served last refuses every          and ``seq_boundary_late_token``
      token(c) and passes it for ever, and no      (a chip that is not the master)
      readout ends
====  ===========================================  ================================

The C3 case with register values that break the relation of section 5.4 is a
misuse of the registers and is not run. The bench runs the same sequence with
the reset values and expects one sender throughout.

9.2 Coverage
------------

Coverage is taken over all twelve runs together, with no exclusions. Lines
reach 99.66% (1,168 of 1,172) and branches 99.25% (528 of 532) on the RTL
of release 1.7 (SO72). Two checks
were added to close the gaps of the first count (98.79% and 97.61%).
``core_reset_mid_sequence`` sends a first beat in place of beat 3 of symbol
20 and of beat 7 of symbol 45, and the restarted reports must leave the
sequence servable with its block and write-back as the model gives them.
``seq_boundary_late_token`` sends symbol 0 of the new sequence twice before
the old sequence's packets arrive, and those packets must still be merged
with the old step. A repeated symbol 0 of the current sequence refreshes that
sequence's step and keeps the previous sequence in the merge unit's window.
The ABORT of a cut report is redundant in these cases, because the restarted
report writes every load word again, so only the dropping of the cut report
is checked at the ports. ``core_reset_pulse_test_mode`` reaches the
``test_mode`` bypass of the reset synchronizers.

The items that stay uncovered are listed below.

==================  ==========================  ===============================
Module              Item                        Reason
==================  ==========================  ===============================
``vct_part_lane``   saturation at plus and      reached only in a sequence that
                    minus 127, both constants   is never read out (section 9.3)
``vct_drop``        drop buffer overflow        at most 180 of 256 words wait
                                                at the full ring rate (section
                                                2.4), so it needs a core stall
                                                that no port can cause
==================  ==========================  ===============================

9.3 Mutant survivors
--------------------

Sign-off draws 30 mutants from all modules and 20 from the control logic.
The draw follows the text of each expression, so it moves as the RTL
changes. On the RTL of this release the bench catches 28 of 30 of the draw
over all modules and 20 of 20 of the control draw. Each survivor was worked
through the RTL and this specification to decide whether a sequence at the
ports of ``vct`` in functional mode (``test_mode`` and ``scan_en`` at 0) can
show it. The survivors are listed below, with mutants 11 and 107 of an
earlier draw, for which the run ``core_reset_pulse_test_mode`` was added or
which were worked through, and mutant 1 of this draw, for which that run
gained a phase.

=========  =======  ===========================================================
Mutant     Draw     Change and reason
=========  =======  ===========================================================
1          all      ``test_mode`` is taken as 0 in the reset of the ``STATUS``
                    event mask of ``u_regs``. In functional mode nothing
                    changes. In ``test_mode`` a ring reset pulse between two
                    ``core_clk`` edges then clears the ring event toggles
                    without restarting the mask, and an odd number of earlier
                    events shows as a new one. Caught by the returned packet
                    and ``ring_tx_rst_n`` pulse of
                    ``core_reset_pulse_test_mode``.
11         all      earlier draw: ``readout_fetch`` of ``u_part3.u_ctrl`` is
                    never reset. It loads ``request_bank`` on every edge, and
                    ``request_bank`` is 0 while the partition is in reset. In
                    functional mode the partition's reset synchronizer holds
                    the reset for at least two ``core_clk`` edges after
                    ``core_rst_n`` rises, so the register is 0 at every
                    release. ``test_mode`` bypasses the synchronizer. A pulse
                    between two edges in the middle of the readout of
                    ``u_part3`` then leaves the register set, and the
                    partition returns a word that was not requested. Caught by
                    ``core_reset_pulse_test_mode``.
14         all      The clock of ``u_regs.u_timeout_clock_gate`` is inverted,
                    which loads ``exchange_timeout_limit`` half a cycle early.
                    No port sequence shows it, and ``make formal-selftest``
                    sees the proof of the gated banks fail on it.
23         all      One bit of a saturation constant of a lane is inverted.
                    The constant is chosen only when an add starts from +127
                    or a subtract from -127 or -128. A block is read out only
                    for a servable sequence, whose symbol 0 overwrites every
                    accumulator with plus or minus one and whose symbols 1 to
                    63 each add one step. No accumulator that is read out
                    passes 64 (section 1).
107        control  earlier draw: ``queue_loaded`` of ``u_xchg`` is never
                    reset. During a core reset the transmit side reads as in
                    reset for the core logic, so the queue accepts and clears
                    a stale word on the first ``core_clk`` edge inside the
                    reset. A stale word could not reach the ring either,
                    because the word and its first-word flag are reset and
                    ``vct_txq`` discards a word outside a packet.
=========  =======  ===========================================================

The saturation of the lanes is therefore never reached by a sequence that is
read out. It only keeps the accumulators of a disturbed sequence from
wrapping, and no port shows whether it works. This is a property of the
design and not a gap of the bench.
