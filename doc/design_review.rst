==============================
Picotee-VCT Design Review
==============================

1 Findings
==========

The architecture plan of Picotee-VCT was reviewed twice before design work,
each time by working concrete cases through it. Rows R1 to R10 and the two
risks come from the first review, and rows S1 to S6 from the second. Every
finding was fixed in the plan, and the fixes of R3, S3 and S6 were then
settled by the ring protocol model (Picotee-VCT Specification, section 5.5).
The table below gives each failing case, its severity, the fix and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A transmit edge falls in the window of the first pointer synchronizer,
       so the write pointer settles to its old value for one clock. The reader
       finds the buffer empty in mid-packet, sends an idle beat, and the
       downstream chip loses the packet. With only packet beats written, the
       idle beat between two packets can also vanish.
     - High
     - Every beat is written, idle ones too. The reader starts once and then
       reads one entry per ring clock, and the pointer only checks the
       occupancy. The pointer's crossing bound is 2 ns.
     - Murphi cycle model of the transmit pipeline, ``+test=phase_sweep``
   * - R2
     - Reports arrive back to back across a sequence boundary. The pass of
       symbol 0 overwrites every accumulator within 3.6 us, while the token
       may arrive 0.8 ms later, so symbol-0 values are sent.
     - High
     - ``err_ready`` stays low from the commit of symbol 63 until all four
       blocks have been read out of the partitions.
     - ``+test=seq_boundary_late_token``
   * - R3
     - A core reset of the chip that holds the token loses it. A reset of the
       master, or a host recovery while another chip still holds the token,
       gives two tokens, and blocks are sent and applied twice.
     - High
     - Token and packets carry the sequence number. A chip serves each
       sequence once, and receivers discard a repeated packet by its source,
       sequence and index. The master accepts ``token_new`` only while it holds
       no token and ``exchange_timeout`` is set, and removes every token other
       than the one it passed last. A core reset of the master restarts its
       exchange timer. The plan's exception for a token created after a reset
       was dropped, because it gives two senders when the master is reset
       while another chip holds the token.
     - Murphi message model (counterexamples C2b, C3, C4),
       ``+test=token_recovery``, ``+test=core_reset_mid_sequence``,
       ``+test=seq_boundary_late_token``
   * - R4
     - A core reset during symbol 37 restarts the symbol count. Later reports
       are correlated with the wrong Walsh rows, and the chip's block is 2.4 s
       late.
     - High
     - Each report carries its symbol index. After a core reset the chip
       passes the token on until the next sequence starts.
     - ``+test=core_reset_mid_sequence``, ``+test=core_reset_pulse_test_mode``
   * - R5
     - A transmit reset at beat 20 of a forwarded packet leaves a short packet
       downstream whose last beat can pass a parity check. A receive reset
       released in mid-packet decodes payload as a header.
     - Medium
     - Receivers accept only complete packets of the stated length with a good
       parity beat, commit nothing before it, and after a reset ignore beats
       until the frame bit has been low.
     - ``+test=ring_reset_mid_packet``, ``+test=reset_in_transfer``
   * - R6
     - A Walsh index written at symbol 20 mixes two rows in one sequence. Chip
       id reaching the ring domains unsynchronized is misread for a clock. A
       master-bit write during an exchange creates a second token.
     - Medium
     - Walsh indices and step go through shadow registers that take effect at
       symbol 0 after a commit. Chip id and master bit are writable only while
       both ring domains are in reset.
     - ``+test=register_writes_mid_sequence``
   * - R7
     - Metal5 runs horizontally and the SRAMs block Metal1 to Metal4, so no
       route from the south-edge pins can cross SRAM3 to the upper band.
     - High
     - The SRAM stack lies against the partition's west side, and a column of
       rows on its east side joins both bands to the pins on Metal2 and
       Metal4.
     - The partition's first global route, with no overflow in the column
   * - R8
     - With 940 um partitions the east region is 330 um wide, and two turned
       256x32 SRAMs with halos take 314 um of it, leaving no band for logic.
       Turned alike, both pin edges also face east.
     - High
     - Partitions narrow to 905 um and the east region widens to 420 um. The
       macros turn by 90 and 270 degrees to face one shared band, and their
       Metal4 supply pins join TopMetal1 through stacked vias.
     - The top's first placement and global route, and a detailed-route check
       of pin access at the turned macros
   * - R9
     - Counting halos as free area gives 45% in a partition and 34% at the
       top, and a band of the die without cells was counted as free.
     - Medium
     - Utilization is cell area over core area less macros with halos,
       partitions and gaps without cells. The floorplan is re-derived at 4:1,
       about 4.14 x 1.035 mm, with partitions at 53%, and redone from the
       first synthesis.
     - The project's floorplan check in CI on every placed level
   * - R10
     - The TopMetal2 spacing rule was stated too narrowly. A 2 um wire 2 um
       from a 10 um strap fails the kit's rule TM2.bR.
     - Low
     - The rule is stated as the kit has it, and every TopMetal2 pair is
       measured, power straps included.
     - The project's TopMetal2 spacing check on the top's final layout
   * - Risk 1
     - Transmit bits trail the inverted forwarded clock by about 0.3 ns at the
       slow corner against 0.4 ns, and the sign-off window also carries the
       ring's 0.3 ns uncertainty.
     - Risk
     - The forwarded-clock path carries a delay matched to the output
       registers' clock-to-output path.
     - Per-lane skew table at both corners, port timing of the first full run
   * - Risk 2
     - The ``ring_rx_clk`` tree has ten sinks, more than the fanout limit of 8
       allows on one buffer, and the extra buffer level takes about 0.1 ns of
       the 0.25 ns lane budget.
     - Risk
     - Two leaf buffers are balanced against each other, and the data routes
       are matched within the remaining 0.15 ns.
     - Per-lane skew table at both corners
   * - S1
     - Chip id and master bit lived in the core register file, so a core
       reset alone cleared them and the chip misrouted packets on the running
       ring.
     - High
     - Both are kept in the cfg domain, which a core reset does not clear, and
       are written only while both ring domains are in reset.
     - ``+test=resets_alone``, ``+test=register_writes_mid_sequence``
   * - S2
     - A core reset released in mid-report let the intake take a later beat as
       beat 0, so lines went to the wrong banks and a short report was
       committed.
     - Medium
     - The ``err_first`` port marks beat 0. After a core reset the intake
       accepts and discards beats until ``err_first``, and ``err_first`` in
       mid-report restarts the report.
     - ``+test=core_reset_mid_sequence``, ``+test=reset_in_transfer``
   * - S3
     - Without a sequence number from the backchannel, a chip that lost count
       could not check blocks, packets and tokens against their sequence, and
       the master could not number the next token.
     - High
     - Each report carries ``err_seq``, which is used for blocks, packets and
       token checks. The master takes back only the token it passed last,
       recognized by its number, and holds it renumbered S + 1 until its own
       sequence S + 1 ends. It discards any other token with ``stale_token``.
     - Murphi message model, ``+test=token_recovery``,
       ``+test=seq_boundary_late_token``
   * - S4
     - A core reset cleared the active Walsh set, so the next sequence was
       correlated against row 0 for every line and its gradients were wrong in
       every column.
     - Medium
     - A commit bit moves the shadow Walsh set and step into use. After a core
       reset every sequence is unservable until the first commit has taken
       effect at a symbol 0.
     - ``+test=core_reset_mid_sequence``, ``+test=register_writes_mid_sequence``,
       ``+test=core_reset_pulse_test_mode``
   * - S5
     - Packets of sequence S that arrived after symbol 0 of S + 1 had changed
       the active step were scaled by the new step.
     - Medium
     - The merge unit keeps the step of the current and the previous sequence
       by sequence number, and discards and flags a packet that matches
       neither.
     - ``+test=register_writes_mid_sequence``, ``+test=seq_boundary_late_token``
   * - S6
     - A chip whose block never becomes ready holds the token for good, and the
       ring stops. With a short timeout the master's host recovery could also
       create a second token while a chip still legitimately held the first.
     - High
     - A non-master discards a token held beyond ``HOLD_LIMIT``. The master's
       ``XCHG_TIMEOUT`` must exceed 3 x (``HOLD_LIMIT`` + S) plus the token's
       ring latency, S being one chip's sending time, or 3 x ``HOLD_LIMIT`` +
       119 in units of 1024 cycles. The review's bound of one hold limit plus
       one sending time is not sufficient, since the message model finds two
       senders with it (counterexample C3). The reset values leave 905 units
       to spare, and a ring reset cannot stretch S.
     - Murphi message model (counterexample C3), ``+test=token_recovery``,
       ``+test=core_reset_mid_sequence``

2 Floorplan from the first synthesis
====================================

The floorplan was derived again from the first synthesis of each level
(Picotee-VCT Specification, section 6). It keeps the structure of R7 to R9
and changes the sizes that those rows quote, as listed below.

======  ==============================  ==================================
Row     Plan                            Implemented
======  ==============================  ==================================
R8      partitions 905 um wide, east    partitions 904.32 um wide, east
        region 420 um, band 106 um      region 409.92 um, SRAMs moved
                                        to the south strip (section 3)
R9      partitions at 53%, die about    partitions at 47.4% after
        4.14 x 1.035 mm                 placement, top at 32.2% by
                                        derivation, die 4.14048 x
                                        1.03572 mm
======  ==============================  ==================================

The project's floorplan check measures the placed partition only, so R9 is
covered at the partition level and not yet at the top.

3 Top floorplan after the first global route
============================================

The top's global route overflowed by 11,119 to 13,841 where the south strip
meets the east region. The ring band between the two upright 256x32 SRAMs
had to carry both SRAMs' pins, the ring logic and the buses between the
south strip and the write-back registers, and its vertical tracks could not.
The SRAMs were therefore laid flat at the foot of the south strip under
``u_part2`` and ``u_part3``, with the ring pins at 200 um on the east edge
and the register port beside the south strip (Picotee-VCT Specification,
section 6.2). This change was reviewed in the same way as the plan, from the
requirements, the plan and a written description of the change, and the
findings below were fixed before the top was routed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The ring band of 95.5 um between the upright SRAMs overflows at
       global route, with or without the tree's non-default rules and with
       the SRAMs moved along the height.
     - High
     - Both SRAMs lie flat (MX) at the foot of the south strip, pins facing
       north, and Metal5 straps cross their Metal4 supply pins.
     - The top's global route with no overflow (runs, top-07)
   * - F2
     - With the ring pins no longer beside the rx buffer, the capture flops
       follow their loads 0.6 to 0.8 mm west, and their data wires differ by
       0.3 ns. The ``ring_rx_clk`` tree also reaches the rx buffer's write
       clock 0.8 mm away and takes 0.85 ns, against 0.1 to 0.6 ns of data
       wire, so no lane stays within 0.25 ns of the clock.
     - High
     - The nine capture flops and their port buffers stand in a column
       beside the pins, and delay cells ahead of each D pin match each lane
       to the clock's arrival at the slow corner.
     - Per-lane skew table at both corners
   * - F3
     - The transmit window's setup slack is -0.005 ns at the slow corner on
       placement parasitics, while its hold slack is 0.3 ns, so the routed
       layout is likely to miss it.
     - High
     - Two buffers follow the forwarded clock's delay cell, chosen with one
       corner loaded at a time. Both slacks of the window are then about
       0.1 ns at each corner.
     - Port timing of the sign-off run, per-lane skew table
   * - F4
     - The description gave coordinates that did not match the derivation,
       and the specification still described the upright SRAMs, the band and
       the matched routes over the rx buffer.
     - Low
     - The floorplan script places the SRAMs by query against the
       partitions' east edge, and sections 3.2 and 6.2 of the specification
       were written again for the flat SRAMs.
     - Reading of the specification against the floorplan script

4 Outline at the utilization targets
====================================

The first layouts of both levels were sized as if the utilization targets
were ceilings, and came out at 47.4% in the partition and 32.5% at the top,
with the west half of the top's south strip nearly empty. The outlines were
redone at the targets taken before the clock tree (Picotee-VCT
Specification, section 6): the partition loses six rows and the top shrinks
from 4,140.48 x 1,035.72 um to 3,871.68 x 960.12 um. The rows below were
found in the runs of the new outlines, and each was fixed before the last
layouts were made, except the corner that row G4 leaves open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - On the smaller partition an ``active_clk`` H-tree level came out
       shorter than the buffer distance and was left unbuffered, so two
       tree buffers drove 16 loads against the kit's limit of 8.
     - High
     - The partition's tree step splits any tree buffer over 8 loads into
       twins on the same input, each with half the loads.
     - Fanout check of the partition's sign-off
   * - G2
     - Two hold buffers on a lane's update path left sign-off's setup
       slack at -0.030 ns, while the flow's nominal estimate read
       +0.23 ns.
     - High
     - Repair keeps 0.3 ns of setup slack in the partition, hold repair
       included.
     - Setup check of the partition's sign-off
   * - G3
     - At the top, buffers that repair put on the straight line from the
       strip to the ``wb_`` pins landed over ``u_part3``, more than the
       legalizer may move a cell, and detailed placement stopped.
     - High
     - Every cell on a macro or in its halo is moved to the nearest free
       side before legalization.
     - The top's placement
   * - G4
     - The global placer spread cells over the cut rows of the halos, and
       at a density just over the utilization it still left up to 100 um
       of the strip's west end without cells.
     - Medium
     - The halos are blocked for global placement, and one site of padding
       at a density of 0.60 spreads the cells. Rows beside and above the
       drop buffer stay sparse (section 6.2 of the specification).
     - The top floorplan check (utilization, rows without cells reported)
   * - G5
     - With the two SRAMs side by side in the strip, either the rx buffer's
       write clock lay 1.3 mm from the capture column, so that every receive
       lane needed 1.3 to 1.5 ns of delay cells, or only 92 um of rows were
       left above the pair for every bus between the error intake and the
       west partitions, and global routing overflowed there.
     - High
     - The rx buffer ends under the partitions' east edge, the drop buffer
       lies at the strip's west end, and the ``err_`` pins lie on the 480 um
       west of the rx buffer.
     - The top's global route without overflow, per-lane skew table
   * - G6
     - One H-tree over the strip and the east region fed the east region's
       registers from the strip's middle, 0.9 ns after the strip's, and once
       routed the east region's own branch came 0.4 ns early.
     - High
     - The east region's sinks get a branch buffer of their own before the
       tree, and the ECO delays it to the strip's mean arrival.
     - Flat timing (core_clk skew)
   * - G7
     - In shift, ``core_rst_n`` reaches the east branch's reset synchronizer
       directly, after the mean arrival that the port's budget counts from,
       and removal missed by 0.089 ns at the fast corner.
     - High
     - The ECO puts a delay cell ahead of the reset pins under the east
       branch that the port drives through buffers alone.
     - Removal check of the top's sign-off in shift mode
   * - G8
     - The top floorplan check held every square of rows without cells to
       40 um, where the requirements bound plain channels, the core that
       holds no cells because no row reaches it or a blockage covers it.
       Its bins, 4.8 um wide and 3.78 um high, found only squares of as
       many columns as rows, so it read 79.38 um on a placed layout that
       holds a 102.06 um square.
     - Medium
     - The check measures plain channels on a grid of eight sites by one
       row, where a bin that a blockage touches or no row wholly covers
       counts as plain. It reports the largest square of rows without cells
       beside it, with no limit. A planted 60 um blocked band reads
       60.48 um and fails.
     - The top floorplan check and its planted fault

5 Release 1.1 ECO
=================

The rows below were found while release 1.0's layouts were prepared for
tape-out and in the ECO that followed (Picotee-VCT Runs, record eco-11).
Each was fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The kit's stricter antenna deck found four gates behind inputs of
       hardened blocks over the ratio of 200 at the top. The partition's
       input diodes stood beside the first loads of global routing, up to
       100 um from the hold buffers that later repair put at the pins, the
       top's diodes joined those nets only on Metal5, and the router's
       check saw no gate behind a partition or SRAM pin.
     - High
     - The top's ECO gives every hardened input half the gate area behind
       it, and the router's own antenna check and repair put a diode on
       the eight nets that then fail.
     - ``make strict-antenna`` and its planted fault (release 1.0's GDS)
   * - E2
     - A diode at every hardened pin sent each net back to the router from
       scratch, and two nets that had passed came out at ratios of 457 and
       205.
     - High
     - Only the nets that the router's check flags get a diode; every
       other net keeps the wire that the check passes.
     - ``make strict-antenna``
   * - E3
     - Diodes that the partition's ECO placed and took out again stayed
       marked in the session's placement grid, so fill left gaps there and
       the sign-off DRC failed NW.b and pSD.k beside them.
     - High
     - The partition's ECO adds spare cells only, and no ECO removes a
       cell that it added.
     - DRC of the partition's sign-off
   * - E4
     - Release 1.0 held no spare cells, so any fix after tape-out would
       need every mask again.
     - Medium
     - Groups of spare cells at both levels (specification, section 6.3).
     - ``frozen`` and goals of the ECO's sign-off
   * - E5
     - The scan flush counted every scan flip-flop of a netlist into the
       chain, the spares too, and would fail on their length.
     - Medium
     - Registers named ``spare_*`` are left off the chain count and
       reported apart.
     - ``make scan-flush-part`` and ``make scan-flush-top``

6 Release 1.2 clock plan
========================

The clock plan of release 1.2 (Picotee-VCT Specification, section 3.3) was
reviewed against the requirements before its runs, on the tree, logs and
sign-off reports of release 1.1. The first plan gave the tree builder
``sg13g2_buf_4`` and ``sg13g2_buf_8`` for its segments and ``sg13g2_buf_4``
for its leaves. The rows below were found in it, and the plan was fixed
before the first run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partition tapped its SRAM clocks from a tree net that arrives
       0.95 to 1.25 ns after the pin. Slower tree cells move the registers
       0.13 to 0.37 ns later, so the taps fall nearer the root, the SRAMs
       lead by up to 0.6 ns, and flat skew, at 0.628 of 0.7 ns in release
       1.1, breaks its limit. The tap net also carries 225 fF of wire to
       the four SRAM buffers, which its tree cell was not sized for.
     - High
     - The tap window is 0.05 to 0.35 ns ahead of the earliest free
       register as built, and the tap net's buffer is sized for its load
       once the SRAMs hang on it.
     - Flat skew of ``make flat-timing`` at both corners, the partition's
       ``skew`` check
   * - C2
     - With ``sg13g2_buf_4`` allowed as a segment cell, the top's register
       path of about 21 tree stages grows by up to 1.4 ns at the slow
       corner, and the latest register passes the 5.1 ns insertion cap.
     - High
     - Segments and the root use ``sg13g2_buf_8`` alone.
     - Flat insertion delay of ``make flat-timing``
   * - C3
     - Sign-off bounds the clock slew at the typical corner by 150 ps,
       which release 1.1 met by 12 ps. The leaves drive 47 fF at the
       median and up to 227 fF, and a ``sg13g2_buf_4`` passes 150 ps at
       about 130 fF.
     - High
     - After the tree, each leaf takes the smallest of ``sg13g2_buf_4``
       (up to 50 fF on placement parasitics), ``sg13g2_buf_8`` (up to
       150 fF) and ``sg13g2_buf_16``, and a segment grows to
       ``sg13g2_buf_16`` over 150 fF.
     - ``electrical`` slew of both sign-offs
   * - C4
     - A ``sg13g2_buf_4`` is four times as sensitive to its load as a
       ``sg13g2_buf_16``, so leaves of one cell spread by up to 0.29 ns in
       the partition. The tree step and the ECO only shift whole branches.
     - High
     - Leaves sized by load (C3), whose delays then lie closer together.
     - Flat skew and hold at the fast corner in both modes
   * - C5
     - The forwarded clock's delay cell and trims were chosen on
       ``sg13g2_buf_16`` leaves with 0.06 to 0.08 ns of slack left, and
       smaller leaves move the forwarded edge and the bits apart by about
       as much.
     - Medium
     - The transmit window is read at each corner after the run and the
       delay cell or trims chosen again if it misses.
     - ``ring_tx`` port checks of the top's sign-off, the lane table
   * - C6
     - The ECO delays ``core_rst_n`` to the east branch's synchronizer only,
       for the 0.09 ns removal miss of an earlier layout. A larger spread
       may make other reset pins miss in shift mode at the fast corner.
     - Medium
     - Read removal in shift mode at the fast corner after the run.
     - Shift mode of the top's sign-off
   * - C7
     - A ``sg13g2_buf_4`` input has 0.31 um2 of gate, a fifth of a
       ``sg13g2_buf_16``'s, and 39 tree nets of the top run over 300 um.
     - Medium
     - Segments stay ``sg13g2_buf_8`` (C2), and the router's antenna
       repair runs on clock nets as on any other.
     - Antenna check of both sign-offs, ``make strict-antenna``
   * - C8
     - The expected saving assumed 6 fF of tree load and controlled only
       the sink-clustering cells, while most register drivers in release
       1.1 were H-tree buffers.
     - Low
     - The saving is derived again for ``sg13g2_buf_8`` segments and
       leaves sized by load: 12.0 to 12.4 mW at the top and 2.3 mW in a
       partition.
     - ``clock_power_mw`` and ``power_mw`` goals of the top's sign-off
   * - C9
     - The top centres its registers in the partition's span taken from
       the partition's view with a margin measured on release 1.1's tree.
     - Low
     - The ECO centres the registers on extracted arrivals, and flat
       timing reads the span again.
     - Flat skew of ``make flat-timing``

7 Release 1.3 ECO plan
======================

The plan of the metal-only change of release 1.3 (Picotee-VCT
Specification, section 6.4) was reviewed against the requirements before
its first routed run, on release 1.2's final database with the planned
connections applied in a read-only session and timed on placement
estimates and the release 1.2 parasitics. The rows below were found in it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first plan put the new register on chain 1 between
       ``stale_token_sticky`` and ``merge_mismatch_sticky``. The launching
       leaf arrives at 1.595 ns at the fast corner, and the new register's
       leaf, once it carries the new sink 400 um from its driver, about
       0.28 ns later. The shift path into the new register kept an
       estimated 0.014 to 0.03 ns of hold slack, which no cell could mend
       once routed.
     - High
     - The register follows a register of its own clock leaf on the
       chain, so that the shift path into it sees no skew
       (``u_xchg/units[10]`` to ``u_xchg/units[9]``).
     - Hold in the ``shift`` mode at the fast corner, in sign-off and in
       ``make flat-timing``
   * - E2
     - The leaf ``clknet_leaf_0_core_clk_regs`` (``sg13g2_buf_4``) goes from
       50 to 110 fF, and the clock slew at the typical corner at the new
       register was estimated at 0.135 ns against the limit of 0.150 ns,
       with 10 to 30% more wire once routed.
     - Medium
     - The routed slew is read before sign-off. Above 0.145 ns the buffer
       spare of the group drives the register's clock pin from beside it.
     - ``clocks`` slew of the sign-off of release 1.3
   * - E3
     - Every clear of ``exchange_timeout`` needs the master bit. A master
       whose ``master`` bit is cleared while its core runs keeps
       ``exchange_timeout`` and so sets the new flag in every cycle, and
       ``clear_status`` cannot clear it. Bit 14 then reads 1 on a chip that
       is not the master, as bit 2 already did in release 1.2.
     - Medium
     - The RTL stays as the release asks. The interface (section 6.1)
       now requires a core reset when the master bit is taken from a chip.
     - The bench's non-master case of ``exchange_timeout_seen``
   * - E4
     - The read path of ``core_rdata[14]`` gains about 870 um and two gates,
       and ``u_regs/_3743_`` (``sg13g2_a22oi_1``) drives 72 fF at a slew of
       0.71 ns. The path loses about 0.7 ns, not the 0.5 ns first given,
       and its slack against the 7.0 ns crossing bound falls from 2.09 to
       about 1.4 ns at the slow corner.
     - Low
     - The figure in the plan is corrected. The Liberty limits (0.3 pF,
       2.5 ns) hold.
     - ``electrical`` and setup of the sign-off of release 1.3
   * - E5
     - The first gate-level bench target of the change pointed at a
       netlist that the change does not write, so it would have failed on
       a missing file instead of running.
     - Low
     - The target reads the change's own final netlist.
     - ``make eco-bench-gate`` in ``make signoff``

8 Release 1.4 clock gating plan
===============================

The plan of the idle bank gates (Picotee-VCT Specification, section 3.5)
and its RTL were reviewed against the requirements before the first layout
run of release 1.4. Besides reading every changed unit against its release
1.3 form, the review ran a co-simulation in Icarus of each gated unit
against its release 1.3 form, with the bench's model of the clock gate,
random inputs and random core and register port resets, 200,000 cycles
each: ``vct_err_rx``, ``vct_merge``, ``vct_xchg`` and ``vct_regs`` showed no
difference at the outputs, and ``vct_chan_stage`` none on three seeds once
its chain input was driven as a stage to its west. ``vct_drop`` was read but
not simulated. No missed load was found. The rows below were found in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first derivation priced 68 banks of 503 idle bits with 68
       gates, grouped from the power analysis by register name, while the
       RTL has 46 gates over 1,529 bits, of which 489 are idle. On the
       RTL's banks the same unit figures give a saving of 3.17 mW, not
       3.01 mW, and 0.488 mW of gates, not 0.730 mW. The bits that share a
       gate with idle registers but are not idle had no derived enable
       duty.
     - Medium
     - The derivation is redone on the RTL's banks (section 3.5.4) and
       counts only the idle bits. The bits that are not idle are named as
       an uncounted saving.
     - Power of the gated top, with each gate's enable duty, in the
       release 1.4 record
   * - G2
     - The plan left banks under 4 bits ungated, where its own figures
       give a break-even of 1.4 bits. ``u_xchg/settle_count`` (4 idle bits,
       24.3 uW) stayed ungated "at the threshold" and would save 21 uW.
       Four figures of the derivation's arithmetic were off by up to 1%.
     - Low
     - ``settle_count`` gets its own gate. Banks of 2 or 3 bits stay on the
       free clock, because their gain (4 to 12 uW) is within the spread of
       one gate's balance cost (none to about 20 uW). The arithmetic is
       corrected.
     - Bench and coverage on the RTL; power of the gated top
   * - G3
     - A register port reset alone during a write in flight clears
       ``request_write``, ``request_address`` and ``request_wdata``
       asynchronously while the core still sees the synchronized request
       for up to two edges. A write enable such as ``hold_write`` can then
       fall inside the gate latch's setup window, so the gate may pass a
       short pulse and ``hold_limit`` load a mix of old and new bits. The
       read gate's enable rises asynchronously in the same event.
     - Low
     - Release 1.6 keeps the request fields out of every reset. They are
       loaded while the request is not yet seen back in ``cfg_clk`` and
       held until it has been low for two edges, so a cfg reset drops a
       transfer by taking the request down, which the core sees only at
       its own edges. A core reset clears the host side at a ``cfg_clk``
       edge after a synchronizer.
     - ``make reset-crossings``, which allows no group of the register
       port; bench runs ``reset_in_transfer`` and
       ``register_writes_mid_sequence``
