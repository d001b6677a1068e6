==============================
Picotee-VCT Interface
==============================

1 Top ports
===========

The top module ``vct`` has the ports listed below. Each output's value while
the logic behind it is in reset is given in the reset column, and no port
accepts a transfer while the logic behind it is in reset. Resets are active
low and asynchronous.

====================  ===  =====  ===============  =========  ==================================
Port                  Dir  Width  Clock            Reset      Function
====================  ===  =====  ===============  =========  ==================================
``core_clk``          in   1                                  core clock, 141.312 MHz
``core_rst_n``        in   1      async                       core reset
``ring_rx_clk``       in   1                                  forwarded clock from upstream
``ring_rx_rst_n``     in   1      async                       ring receive reset
``ring_tx_clk``       in   1                                  ring reference clock
``ring_tx_rst_n``     in   1      async                       ring transmit reset
``cfg_clk``           in   1                                  register port clock, 50 MHz
``cfg_rst_n``         in   1      async                       register port reset
``err_valid``         in   1      ``core_clk``                report beat valid
``err_ready``         out  1      ``core_clk``     0          report beat accepted
``err_first``         in   1      ``core_clk``                first beat of a report
``err_symbol``        in   6      ``core_clk``                sync symbol index
``err_seq``           in   8      ``core_clk``                pilot-sequence number
``err_data``          in   64     ``core_clk``                error signs of two lines
``wb_valid``          out  1      ``core_clk``     0          write-back beat valid
``wb_addr``           out  12     ``core_clk``     any        coefficient address
``wb_data``           out  128    ``core_clk``     any        four coefficient updates
``ring_rx_data``      in   8      ``ring_rx_clk``             ring data from upstream
``ring_rx_frame``     in   1      ``ring_rx_clk``             transmit enable from upstream
``ring_tx_data``      out  8      ``ring_tx_clk``  0          ring data to downstream
``ring_tx_frame``     out  1      ``ring_tx_clk``  0          transmit enable to downstream
``ring_tx_fwd_clk``   out  1                       runs       ``ring_tx_clk`` inverted
``cfg_req``           in   1      ``cfg_clk``                 access request
``cfg_write``         in   1      ``cfg_clk``                 1 write, 0 read
``cfg_addr``          in   8      ``cfg_clk``                 word address
``cfg_wdata``         in   32     ``cfg_clk``                 write data
``cfg_ack``           out  1      ``cfg_clk``      0          access done
``cfg_rdata``         out  32     ``cfg_clk``      0          read data
``test_mode``         in   1                                  1 in scan modes
``scan_en``           in   1                                  1 in shift
``scan_in``           in   5                                  chain inputs
``scan_out``          out  5                                  chain outputs
====================  ===  =====  ===============  =========  ==================================

The outputs marked "any" carry no meaning while ``wb_valid`` is low. The
forwarded clock runs whenever ``ring_tx_clk`` runs, also during a reset.
``test_mode`` and ``scan_en`` are 0 in functional mode.

The port timing budgets below are measured from the clock at the block's
pins. The ring ports' budgets are given with the forwarded clocks in section
3.2 of the Picotee-VCT Specification.

==============================  ==============================================
Ports                           Budget
==============================  ==============================================
``err_*`` inputs                arrive 2.8 ns after ``core_clk``
``err_ready``                   leaves 2.8 ns before the next ``core_clk``
``wb_*``                        leave 3.2 ns before the next ``core_clk``
``cfg_*``                       10 ns each way against ``cfg_clk``
==============================  ==============================================

The scan chains are listed in the table below. In functional mode
``scan_out`` is not specified.

======  ==================================================
Chain   Path
======  ==================================================
0       ``u_part0`` to ``u_part3`` in series (``core_clk``)
1       top core logic (``core_clk``)
2       ring receiver (``ring_rx_clk``)
3       ring transmitter (``ring_tx_clk``)
4       register port (``cfg_clk``)
======  ==================================================

2 Error reports
===============

A beat is transferred on the rising edge of ``core_clk`` at which ``err_valid``
and ``err_ready`` are both high. Once ``err_valid`` is high, the source holds it
and the beat's other inputs stable until the transfer. ``err_ready`` is a
register output. It is low in the cycle after every accepted beat, a beat that
the intake discards included, so at most one beat is taken every two cycles.

A report has eight beats, and only the first has ``err_first`` high.
``err_symbol`` and ``err_seq`` are sampled on the first beat and ignored on the
others. Beat b carries local lines 2b (bits 31:0) and 2b+1 (bits 63:32). The
32 bits of a line are laid out below, where a 1 means a negative sign.

=========  =======================================
Bit        Content
=========  =======================================
2t         real error sign of tone t, t = 0 to 15
2t + 1     imaginary error sign of tone t
=========  =======================================

``err_ready`` is low while any of the following holds:

* the core domain is in reset,
* the cycle after every accepted beat, discarded beats included,
* from the transfer of a report's last beat until the partitions have taken
  its COMMIT and every load buffer is free again,
* the readout of a finished sequence is pending, from the COMMIT of symbol 63
  of a servable sequence until all four blocks have been read out of the
  partitions.

A pending readout waits for its token or for the block to be abandoned
(Specification section 5.3), and ``err_ready`` stays low meanwhile. The
backchannel may hold its report, or replace it with a newer one before it
raises ``err_valid``.

The outcome of irregular reports is given below.

=========================================  ==================================
Case                                       Outcome
=========================================  ==================================
``err_first`` on beat 1 to 7               partial report dropped, the beat
                                           starts a new report
beat without ``err_first`` after beat 7    accepted and discarded
beats after a core reset                   accepted and discarded until one
                                           with ``err_first``
symbol out of order or wrong ``err_seq``   accumulated, sequence unservable
=========================================  ==================================

3 Write-back
============

A write-back beat is valid in each ``core_clk`` cycle in which ``wb_valid`` is
high. There is no ready, so the precoder takes every beat. A sequence gives
4096 beats, and no address repeats within one sequence. The address and data
formats are given below.

============================  =====================================================
Field                         Content
============================  =====================================================
``wb_addr[11:6]``             victim line, 0 to 63 (16 x source chip + local victim)
``wb_addr[5:2]``              column, the local disturber line 0 to 15 of this chip
``wb_addr[1:0]``              tone group g, tones 4g to 4g + 3
``wb_data[32j+15:32j]``       real update of tone 4g + j, 16 bits signed, j = 0 to 3
``wb_data[32j+31:32j+16]``    imaginary update of tone 4g + j, 16 bits signed
============================  =====================================================

The update is the gradient of that sequence times the step that was active at
its symbol 0. The own block comes first, ordered by victim, column and tone
group. Received packets follow in arrival order, four beats each in tone-group
order. Their order against each other is free, since every beat carries its
address.

4 Ring
======

A ring word is ``data[7:0]`` with a frame bit, one word per ring clock in each
direction. Packets, framing and the token protocol are given in section 5 of
the Picotee-VCT Specification. At the receive pins data and frame change 4.2 to
5.8 ns after each rising edge of ``ring_rx_clk`` and are captured on the next
rising edge. The transmit bits change within 0.4 ns of each falling edge of
``ring_tx_fwd_clk`` at the pins, so the downstream chip captures them on the
rising edge in the middle of the bit.

There is no handshake on the ring. While ``ring_tx_rst_n`` is asserted,
``ring_tx_frame`` and ``ring_tx_data`` are 0 and the forwarded clock runs. A
beat leaves the chip at most 7 ring clocks after it arrived, pin to pin.

4.1 Packet words
----------------

Inside the chip a packet is held as 32-bit words in the own packet FIFO and in
the drop buffer. A data packet is a header word and eight payload words, and a
token is a header word alone. The header word is laid out below.

=======  ================  =====================================================
Bits     Field             Content
=======  ================  =====================================================
31       type              0 data packet, 1 token
30:29    source            chip id of the sender
28:21    seq               sequence number, beat 1
20:17    victim            victim of the source chip, beat 2 bits 7:4, 0 in a
                           token
16:13    column            column, beat 2 bits 3:0, 0 in a token
12:11    destination       chip addressed, the downstream chip in a token
10:0     zero              always 0
=======  ================  =====================================================

Payload word w, for w = 0 to 7, carries tones 2w and 2w + 1 as listed below.
Its bytes are the packet's beats 3 + 4w to 6 + 4w in order from bit 0 up.

=======  =====================================
Bits     Content
=======  =====================================
7:0      real gradient of tone 2w
15:8     imaginary gradient of tone 2w
23:16    real gradient of tone 2w + 1
31:24    imaginary gradient of tone 2w + 1
=======  =====================================

A partition word of tone group g (section 7.2) therefore gives payload word 2g
from its low 32 bits and payload word 2g + 1 from its high 32 bits.

5 Register port
===============

The register port is a four-phase request and acknowledge handshake in
``cfg_clk``. A transfer goes through the steps below.

1. The host drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all four stable until it sees ``cfg_ack`` high.
2. The block takes the request at the first edge that samples ``cfg_req``
   high and raises ``cfg_ack`` at the third or fourth ``cfg_clk`` edge after
   it. A request first sampled less than four edges after the previous rise
   of ``cfg_ack`` is taken at the third or fourth edge after that rise. For a
   read, ``cfg_rdata`` is valid in every cycle in which ``cfg_ack`` is high.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack`` at the first edge that samples ``cfg_req``
   low. The host raises ``cfg_req`` again only after it has seen ``cfg_ack``
   low.

The host side of the handshake, in ``cfg_clk``, is cleared by ``cfg_rst_n``
and also by ``core_rst_n``, and the core side by ``core_rst_n`` alone. Either
reset takes ``cfg_ack`` low at its assertion, also in the middle of a
transfer, and the request waits until both domains are out of reset. A
write cut by a reset may or may not have been performed, because the core
completes an access that it has taken before it sees the request fall. A
request that is still high after the reset is served again as a new transfer,
so a write cut by a reset may be performed twice. This is harmless for every
register, because the pulses in ``CTRL`` have the same effect when repeated.

6 Registers
===========

Registers are 32 bits wide at word addresses. ``RING_CTRL`` and the
``id_write_refused`` flag are in the cfg domain and are reset by ``cfg_rst_n``
only. Every other register is in the core domain and is reset by
``core_rst_n``. Bits not listed read 0 and ignore writes, and so do addresses
not listed. Writes to read-only registers are acknowledged and ignored. The
map is given below.

=============  ================  ============  ============  ====================================
Address        Name              Access        Reset         Content
=============  ================  ============  ============  ====================================
0x00           ``ID``            RO            0x5654_0001   design identifier
0x01           ``RING_CTRL``     RW            0             chip id and master bit
0x02           ``CTRL``          W1, reads 0   0             commands
0x03           ``STATUS``        RO, sticky    0             state and error flags
0x04           ``STEP``          RW shadow     0             [7:0] step size, unsigned
0x05           ``HOLD_LIMIT``    RW            0x0400        [15:0] token hold, 1024 cycles each
0x06           ``XCHG_TIMEOUT``  RW            0x1000        [15:0] token return, 1024 cycles each
0x07           ``STEP_ACTIVE``   RO            0             [7:0] active step size
0x08           ``SEQ_STATE``     RO            0             sequence state
0x10 to 0x1F   ``WALSH``         RW shadow     0             Walsh indices, shadow set
0x20 to 0x2F   ``WALSH_ACTIVE``  RO            0             Walsh indices, active set
=============  ================  ============  ============  ====================================

The reset values of ``HOLD_LIMIT`` and ``XCHG_TIMEOUT`` are 2^20 cycles
(7.42 ms) and 2^22 cycles (29.7 ms). The host keeps the relation between the
two that is derived in section 5.4 of the Picotee-VCT Specification. Both take effect in the cycle after the write, and a hold or
timeout already running compares with the new value.

6.1 RING_CTRL
-------------

The fields are listed below.

======  ============  ========================================
Bits    Field         Content
======  ============  ========================================
1:0     ``chip_id``   position of the chip on the ring, 0 to 3
2       ``master``    1 on the one chip that creates tokens
======  ============  ========================================

A write is performed only while the register port sees both ring resets
asserted, through its synchronizers in ``cfg_clk``. Otherwise it is
acknowledged, ignored, and sets ``id_write_refused``. Both fields reach the
ring and core logic as static values, so the host writes ``RING_CTRL`` before
it releases the ring resets and releases them only after ``cfg_ack`` of the
write. A write that overlaps the release of a ring reset is not allowed,
because the register port sees the release up to 3 ``cfg_clk`` cycles late.
A chip whose ``master`` bit is cleared while its core runs keeps
``exchange_timeout`` and ``exchange_timeout_seen`` set until its next core
reset, so the host also asserts ``core_rst_n`` when it takes the master bit
from a chip.

6.2 CTRL
--------

A 1 written to a bit starts its command, and a 0 does nothing. The bits are
listed below.

======  ==================  ======================================================
Bit     Command             Effect
======  ==================  ======================================================
0       ``commit``          the shadow Walsh set and step become active at the
                            next symbol 0, ``commit_pending`` is set until then
1       ``token_new``       the master creates a token for its current sequence
2       ``clear_status``    clears every sticky flag in ``STATUS``
======  ==================  ======================================================

A commit takes effect at the first report with ``err_symbol`` 0 whose first
beat is transferred at the same core edge as the commit or later, also when
that report is then cut short by ``err_first``. A commit one cycle after that
beat stays pending for the next symbol 0. The copy takes the shadow values as
they were when the beat was transferred. ``active_set_valid`` is then
set, and the new step applies to the sequence that this symbol 0 starts. A
second commit before that symbol 0 has no further effect.

``token_new`` is accepted only on the master, and only while it holds no token
and ``exchange_timeout`` is set. It creates a token numbered with the
``err_seq`` of the master's last accepted symbol-0 report, clears
``exchange_timeout`` and forgets the token that the master passed last, so
that token is removed as stale if it returns later. The new token then follows
the rules of section 5.3 of the Picotee-VCT Specification. A ``token_new`` that is not accepted is ignored without a flag.
Because a core reset of the master restarts its exchange timer, ``token_new``
is accepted only ``XCHG_TIMEOUT`` after the release of that reset, at
power-up too.

6.3 STATUS
----------

The fields are listed below. Live bits follow the state. Sticky bits are set by
their event and cleared by ``clear_status``, and an event in the same cycle as
the clear leaves the bit set. A reset is not an event. Bits 7 to 11 are not
set while a ring reset is seen in the core domain or in the first five core
cycles after a core reset.

=====  ======================  ======  ===================================================
Bit    Field                   Kind    Set when
=====  ======================  ======  ===================================================
0      ``commit_pending``      live    a commit waits for the next symbol 0
1      ``active_set_valid``    live    a commit has taken effect since the core reset
2      ``exchange_timeout``    live    master only, the exchange timer reached
                                       ``XCHG_TIMEOUT``. Cleared when a token returns,
                                       when ``token_new`` is accepted, when the master
                                       passes a token and by a core reset
3      ``token_held``          live    this chip holds the token
4      ``readout_pending``     live    blocks of a finished sequence wait to be read
5      ``ring_in_reset``       live    either ring domain is in reset
6      ``id_write_refused``    sticky  a ``RING_CTRL`` write was refused
7      ``rx_packet_error``     sticky  a packet or token for this chip failed the start
                                       bit, length or parity check
8      ``rx_occupancy_error``  sticky  the rx buffer occupancy moved by more than one
9      ``drop_overflow``       sticky  a received packet did not fit the drop buffer
10     ``collision``           sticky  a forwarded frame cut an own packet short
11     ``returned_packet``     sticky  an own packet came back around the ring
12     ``stale_token``         sticky  a token was discarded because one was held or
                                       being served, or by the master because it was
                                       not the token it passed last
13     ``merge_seq_mismatch``  sticky  a packet matched neither step of the merge unit
14     ``exchange_timeout_``   sticky  in every core cycle in which ``exchange_timeout`` is
       ``seen``                        set, so master only. From release 1.3
=====  ======================  ======  ===================================================

Bit 14 keeps a timeout that a late token cleared between two reads of a
host that polls ``STATUS``. It reads 0 on releases 1.0 to 1.2. Like bits 7
to 13 it is cleared by a core reset and not by ``cfg_rst_n``.

6.4 SEQ_STATE
-------------

The fields are listed below.

======  ======================  ===================================================
Bits    Field                   Content
======  ======================  ===================================================
7:0     ``current_seq``         ``err_seq`` of the last report whose eight beats
                                have been transferred
13:8    ``last_symbol``         ``err_symbol`` of that report
16      ``servable``            the current sequence has so far been received
                                as Specification section 2.1 requires. Serving
                                or abandoning its block does not clear it
31:24   ``last_served_seq``     last sequence whose blocks this chip sent,
                                0 until the first one
======  ======================  ===================================================

A report updates ``current_seq``, ``last_symbol`` and ``servable`` at the
sixth ``core_clk`` edge after the transfer of its eighth beat.

6.5 WALSH and WALSH_ACTIVE
--------------------------

Word i holds the Walsh indices of the global lines 4i to 4i + 3. The index of
line 4i + k is in bits 8k + 5 to 8k, and bits 8k + 7 and 8k + 6 read 0. A
line's pilot sign on symbol s is negative when ``walsh_index & s`` has odd
parity.

7 Partition ports
=================

The partition ``vct_part`` has the ports listed below. Every input and output
is registered inside the partition, and the partition takes no parameter
override, so its ``LANES`` default (8) is the value used.

===================  ===  =====  =======  =====================================
Port                 Dir  Width  Reset    Function
===================  ===  =====  =======  =====================================
``core_clk``         in   1               core clock
``core_rst_n``       in   1               raw core reset, synchronized inside
``test_mode``        in   1               bypasses the reset synchronizer
``scan_en``          in   1               shift enable
``scan_in``          in   1               chain input
``scan_out``         out  1               chain output
``part_id``          in   2               partition number, tied at the top
``upd_valid``        in   1               command valid
``upd_op``           in   2               0 WORD, 1 COMMIT, 2 ABORT
``upd_word``         in   5               word number of a WORD
``upd_data``         in   32              word data, or COMMIT flags
``upd_free``         out  1      0        load buffer empty
``part_idle``        out  1      0        no pass running or pending
``rd_valid``         in   1               read command valid
``rd_part``          in   2               partition addressed
``rd_addr``          in   10              bank and word address
``rd_data_valid``    out  1      0        read data valid
``rd_data``          out  64     0        read data, 0 when not valid
===================  ===  =====  =======  =====================================

All ports except the clock and reset are sampled or launched on the rising
edge of ``core_clk``.

7.1 Update commands
-------------------

A command is taken in every cycle in which ``upd_valid`` is high. There is no
backpressure, and the sender issues WORD commands only while ``upd_free`` is
high. The commands are listed below.

=======  ==============  ====================================================
Op       Fields          Effect
=======  ==============  ====================================================
WORD     word 0 to 15    error line of that number. The partition keeps it
                         when word[3:2] equals ``part_id``, for bank word[1:0].
                         Data as the line format of section 2
WORD     word 16, 17     pilot signs of lines 0 to 31 and 32 to 63, a 1 means
                         negative
COMMIT   data[0] first   marks the load buffer full. With first set, the pass
                         writes the new value without adding the old one
ABORT                    clears the load buffer
3                        ignored
=======  ==============  ====================================================

``upd_free`` is low from the cycle after a COMMIT until the cycle after the
load buffer has become the active buffer, which happens when no pass runs.
``part_idle`` is low from the cycle after a COMMIT until the pass has drained,
at most 520 cycles after it started. A WORD while the load buffer is full is
ignored.

7.2 Read commands
-----------------

A read is taken when ``rd_valid`` is high, ``rd_part`` equals ``part_id`` and
``part_idle`` is high in the following cycle. ``rd_data_valid`` is then high
exactly 4 cycles after ``rd_valid``,
with the word on ``rd_data``. A read while the partition is not idle is
ignored, and ``rd_data_valid`` stays low. The address and word formats are
given below.

=========================  =====================================================
Field                      Content
=========================  =====================================================
``rd_addr[9:8]``           bank, the victim within the partition
``rd_addr[7:2]``           disturber, global line 0 to 63
``rd_addr[1:0]``           tone group g
``rd_data[16j+7:16j]``     real accumulator of tone 4g + j, 8 bits signed,
                           j = 0 to 3
``rd_data[16j+15:16j+8]``  imaginary accumulator of tone 4g + j, 8 bits signed
=========================  =====================================================

8 Meeting requests
==================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

=============================================  =================================================
Requests                                       Outcome
=============================================  =================================================
``WALSH`` or ``STEP`` write against a          order free, the pass uses only the active set
running pass
commit against the first beat of symbol 0      applies when at the same edge or earlier,
                                               else waits for the next symbol 0
                                               (section 6.2)
shadow write between commit and symbol 0       included in the copy
``HOLD_LIMIT`` or ``XCHG_TIMEOUT`` write       the running hold or timeout compares with the
against a running hold or timeout              new value from the next cycle
readout command against a pass                 ignored by the partition, no read data. At the
                                               top a readout starts only after ``part_idle``,
                                               and ``err_ready`` stays low until it ends
report against a pending readout               waits, ``err_ready`` stays low
token against an own block not ready           non-master holds it up to ``HOLD_LIMIT``, then
                                               discards it (Specification section 5.3)
second token while a token is held or served   the second token is discarded,
                                               ``stale_token`` is set
token for a newer sequence while a block       non-master abandons the block and passes the
waits for readout                              token at once. The own part of the block is
                                               still written back, and ``readout_pending``
                                               falls once it has been read, within 7.5 us.
                                               The master takes the token as one for its
                                               current sequence (Specification section 5.3)
token older than the current sequence while    passed at once, the block stays pending
a block waits for readout
duplicated data packet                         the repeat is discarded by the filter of its
                                               source chip without a flag, so its
                                               write-back beats appear once
``token_new`` while a token is held            ignored
``token_new`` while the exchange timer runs    ignored, no flag
``token_new`` in the cycle a token arrives     a returned token is taken and ``token_new``
at the master                                  is ignored. Any other token is discarded with
                                               ``stale_token``, and ``token_new`` is accepted
                                               when its conditions hold (section 6.2)
two ring packets for one drop buffer           stored whole in arrival order. A packet that
                                               does not fit is discarded whole with
                                               ``drop_overflow``. Packets joined without an idle
                                               beat fail the length check and are discarded
                                               with ``rx_packet_error``
own packet against a forwarded frame           the own packet is cut short one beat ahead of
                                               the forwarded header, which passes whole,
                                               ``collision`` is set
``RING_CTRL`` write while a ring domain runs   ignored, ``id_write_refused`` is set
``clear_status`` against a flag event          the flag stays set
``STATUS`` read against a flag event           order free, the read shows the old or new value
register request against a core or cfg reset   waits, served as a new transfer after the
                                               release when ``cfg_req`` is still high
=============================================  =================================================
