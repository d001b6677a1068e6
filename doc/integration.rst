==============================
Picotee-VCT Integration Notes
==============================

1 Design
========

Picotee-VCT is the sign-error vectoring coefficient tracker of a VDSL2 17a
vectoring chip, built in IHP SG13G2 with a core clock of 141.312 MHz. It is
delivered as one hard block, ``vct``, for a 4:1 slot between the precoder on
the north side and the backchannel block on the south side, with its east
end next to the pad ring. The block takes error reports from the backchannel
block, exchanges partial gradients with the three other chips of the
vectoring group over a one-way ring, and writes coefficient updates to the
precoder. Its function is given in the Picotee-VCT Specification, and its
ports and registers in the Picotee-VCT Interface.

The block has two levels. The top ``vct`` holds four copies of the hardened
partition ``vct_part``, named ``u_part0`` (west) to ``u_part3`` (east), two
256x32 two-clock SRAMs that carry ring data into the core clock, and the
logic around them. Each partition holds four 256x64 SRAMs and is routed on
its own, and the top places it as a macro.

The notes describe the final layout, 3,871.68 x 960.12 um with partitions
of 904.32 x 703.08 um. Every figure that comes from a layout stands in a
table with a Run column, which names the run that measured it (Picotee-VCT
Runs, sections 1 and 2). Run TW9 is the finished top layout and PW3 the
finished partition, and SO26 is the partition's whole sign-off run.
"Flat" marks the project's flat timing of TW9 with PW3, whose reports are
part of the hand-off, and "SDC" marks the header of the hand-off
constraints of TW9. Positions, layers and limits carry no run, because they
come from the floorplan and power grid scripts, the abstract and the
requirements.

The top's whole sign-off of the final layout is the release run SO20 on
TW9. A figure that names SO18 comes from the top's sign-off of TW6, an
earlier layout of the same flow, which differs from TW9 in the antenna
diodes at the inputs of the top and of its partitions, the buffer at the
drop buffer's core clock pin and the buffers that the ECO puts on SRAM
outputs (Picotee-VCT Runs, record power-12, sections 3.3 to 3.5).

Release 1.2 rebuilds both levels from synthesis with its own flow, on the
RTL and constraints of release 1.1. The tree builder takes smaller clock
cells (Picotee-VCT Specification, section 3.3), the partition's clock step
balances its gated branches as the top's does, and the flow places the spare
cells and writes the antenna figures of the partition's pins into its
abstract (section 3.4). The hand-off views of release 1.2 are written from
TW9 and PW3. A figure that no run of release 1.2 has given keeps the run of
the earlier release that measured it. E7 is the top layout of release 1.0
and E4 an earlier one. SO6 and SO9 are the sign-off runs of the top and the
partition on release 1.0's layouts, and SO16 is the top's sign-off of
release 1.1.

Release 1.3 changes release 1.2's top in the metal and via layers alone
(section 12). It adds ``STATUS`` bit 14, ``exchange_timeout_seen``, built
from spare cells of the ``regs`` group, and leaves every cell's place, the
ports, the pins and the base layers of release 1.2. The hand-off views of
release 1.3 are written from TE11, the change's layout, with the partition
of PW3. The figures of sections 5.2, 9 and 12 were measured again on TE11
and its sign-off SE2. The others stand as release 1.2's runs gave them,
which SE2 and the change's own checks reproduce within 0.002 ns of slack
and 0.02 mW of power (Picotee-VCT Runs, record eco-13, section 4).

2 Hand-off views
================

``make handoff`` writes the views below into ``build/handoff``, one folder
for each level, from the finished databases.

===============  =========  =================================================
View             Level      Content
===============  =========  =================================================
GDS              both       final layout without metal fill. The top's holds
                            the partitions and the kit's SRAM layouts
timing netlist   both       Verilog written from the final database without
                            fill and decap cells, with the antenna diodes
                            that the SPEF names
LVS netlist      both       Verilog with every cell and the supply pins
SPEF             both       parasitics of the flow's single nominal
                            extraction, and a slow and a fast SPEF with
                            every capacitance of it times 1.12 and 0.88,
                            resistance unchanged, as the sign-off command
                            times those corners (section 11)
SDC              both       constraints of the functional and the shift
                            mode, one file each, resolved on the final
                            layout
LEF              both       abstract with signal pins, supply pins and
                            obstructions
Liberty          top        timing abstract at the slow (1.08 V, 125 C),
                            fast (1.32 V, -40 C) and typical (1.2 V, 25 C)
                            corners, written from the flat netlists and
                            parasitics of both levels
Liberty          partition  the views at the same corners that the top was
                            built with
lane tables      top        flat timing of both levels in functional mode at
                            the slow and fast corners, with the core clock
                            sinks, the receive lanes, the rx buffer's write
                            clock and the transmit bits
manifest         both       size and SHA-256 checksum of every view, and the
                            commit that the layouts were built from
===============  =========  =================================================

The top's Liberty, LEF, SDC files and lane tables are also kept in the
repository with the manifest (Picotee-VCT Hand-off Views), and the top's
sign-off compares each view but the manifest with the one just built.

The project's SDC selects its mode from ``SIGNOFF_MODE`` (``func`` or
``shift``) and takes its port budgets from the clock arrivals of the layout
through the SDC procedures of the sign-off command. The hand-off SDC of each
mode is that file read on the finished layout with its parasitics and
written out resolved, so the chip needs none of those procedures. Each
budget refers to the clock pin of the register nearest the mean arrival of
its clock. The header gives those arrivals at both corners (section 5.2)
and lists every exception with its source line and written reason.

The top's Liberty views carry the clocks alone, with no case analysis,
exception or derate, so they hold the arcs of both modes and the chip
applies its own margins. The arcs of ``ring_tx_fwd_clk`` refer to
``ring_tx_clk`` and keep only the edges that the inversion gives, a rise
after a falling edge and a fall after a rising edge. ``make abstract-check``
compares the arcs of every port in the slow and fast views with flat timing
in both modes (section 10.2).

3 Placement
===========

3.1 Outline
-----------

The block is placed in its slot without rotation or mirroring, so that each
interface faces its neighbour. The outline is given below, in um from the
lower left corner of the block.

==================  ========================================================
Item                Value
==================  ========================================================
die                 3,871.68 x 960.12, 4.03 : 1, 3.717 mm2
core                x 4.80 to 3,866.88, y 3.78 to 956.34
rows                3.78 um high, sites 0.48 um wide
orientation         R0
north edge          precoder (``wb_`` pins)
south edge          backchannel block (``err_`` pins)
east edge           pad ring (ring, core clock, resets, test)
west edge           host register bus (``cfg_`` pins)
==================  ========================================================

3.2 Contents
------------

The partitions stand in a row along the north edge of the core, from its
west edge, with 20.16 um channels between them that hold no cells. The two
256x32 SRAMs lie flat (MX) at the foot of the south strip, pin edges facing
north. The macros are placed as listed below.

===========================  ======  ======================  =================
Instance                     Orient  x (um)                  y (um)
===========================  ======  ======================  =================
``u_part0``                  R0      4.80 to 909.12          253.26 to 956.34
``u_part1``                  R0      929.28 to 1,833.60      253.26 to 956.34
``u_part2``                  R0      1,853.76 to 2,758.08    253.26 to 956.34
``u_part3``                  R0      2,778.24 to 3,682.56    253.26 to 956.34
``u_drop/u_buffer/u_macro``  MX      4.80 to 707.63          3.78 to 140.75
``u_rx_buffer/u_macro``      MX      2,979.36 to 3,682.19    3.78 to 140.75
===========================  ======  ======================  =================

The south strip runs the full length below the partitions' 10 um halo, from
y 3.78 to 243.26 um. It holds a stage register beside each partition, the
update and readout buses and the core clock trunk. The drop buffer lies at
the west end of the strip's foot, with the register port above it. The rx
buffer lies at the east end, under ``u_part3``, and ends on the line of the
partitions' east edge. West of the rx buffer, under ``u_part2`` and
``u_part3``, the error intake and the exchange logic stand above the
``err_`` pins. The east region, 184.32 um wide from x 3,682.56 to
3,866.88 um, holds the merge unit, the write-back registers and the ring,
drop and own-packet queue logic. The ring capture and transmit columns
stand at its east edge beside the ring pins. The floorplan is derived in
the Picotee-VCT Specification, section 6.

3.3 Routing over the block
--------------------------

The chip routes no wire over the block. The top routes its signals on
Metal2 to TopMetal1 and the partitions on Metal1 to Metal5. Both power grids
use TopMetal1, and the top's TopMetal2 straps cross the whole outline. The
abstract therefore obstructs Metal1 to TopMetal2 over the full die, and the
chip reaches the block only at its edge pins and at the ends of its
TopMetal2 straps (section 8.1).

3.4 Spare cells and antenna figures
-----------------------------------

Both levels carry spare cells, in five groups in each partition and
thirteen at the top. Up to release 1.1 they were added by an ECO on the
routed layouts. From release 1.2 the flow places them after global
placement, once the scan chains are stitched, with the same groups, mix
and names, and every later step places, routes and signs them off with the
rest.

The router of each level sees the gates behind a hardened block's inputs
before its first global route. The partition's LEF carries the antenna
figures of each of its pins, taken from its routed database: the gate area
behind each input, the diffusion area at each output, and the area of the
partition's own wire on each metal and cut layer (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA``, ``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALCUTAREA``). An input carries no diffusion area, even where a
diode stands on its net inside the block, because such a diode can stand far
from the gate and join it only through upper metal. The hand-off ``vct.lef``
carries the same figures for the block's own pins, so that the chip's router
can check the wire that it adds at them. Four inputs, ``cfg_wdata[22]``,
``[23]``, ``[30]`` and ``[31]``, reach no gate and carry none. The top's
router takes half the gate area of each partition and ring SRAM input, which
leaves as much wire again to the block's own side, and its antenna repair
puts a diode where the top's wire would break the limit. The kit's stricter
antenna deck, in which a diode counts only where the gate's own lower metal
joins it, finds no gate over the ratio of 200 on the partition's GDS of PW3
or on the top's GDS of TW8, which differs from TW9 only in the sizes of the
ECO's buffers (section 10.2).

Each group holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two
``sg13g2_nor2_2``, one ``sg13g2_mux2_2``, two ``sg13g2_sdfrbpq_1``, one
``sg13g2_slgcp_1`` and one ``sg13g2_buf_4``, enough for a fix of up to six
gates, two registers and a clock gate. The groups stand as listed below.

=========  ==================================  ==================================
Level      Group                               Place
=========  ==================================  ==================================
partition  ``ctrl``                            the controller
partition  ``spread0`` to ``spread3``          the lanes and bank logic nearest to
                                               the centre of each quarter of the
                                               partition
top        ``regs``                            register port and its decode
top        ``xchg``                            exchange and token control
top        ``merge``                           merge unit, east region
top        ``ring_tx``, ``ring_rx``            ring framing of each direction
top        ``strip0`` to ``strip7``            the south strip, west to east at
                                               equal steps
=========  ==================================  ==================================

A spare is named ``spare_GROUP_KINDn`` (``spare_xchg_nand1``, say), and its
tie cell ``spare_GROUP_KINDn_tie`` drives all its inputs through the net
``spare_GROUP_KINDn_tied``. Its outputs are open, its registers are held in
reset and clocked by the tie, and it is on no scan chain. A metal-only fix
finds the spares by name in the database, disconnects the inputs that it
needs from the tie net, connects the spare into the logic and routes the
changed nets again (``global_route -start_incremental`` and
``-end_incremental`` around the edits, ``odb::dbWire_destroy`` on each
changed net, then ``detailed_route``). Spare registers that join the logic
are stitched into a chain by the same change if they must be tested. The
spares take 1,651 um2 in each partition and 4,293 um2 at the top, and
leak 79 nW and 207 nW at the slow corner. Release 1.3 uses seven spares of
the top's ``regs`` group (section 12).

4 Pin map
=========

Every signal pin is a 1.0 x 0.2 um rectangle on the die edge (0.2 x 1.0 um
on the north and south edges). The pins of each interface are spread evenly
over their stretch of edge at the step given and alternate between the two
layers given. Each centre is then moved to the nearest grid point, 0.42 um
on the east and west edges and 0.48 um on the north and south edges, so
neighbouring centres can differ from the step by up to one grid. The
interfaces are placed as listed below, and the abstract gives the rectangle
of each pin.

==============  =====  =====  ==============  ======================  ====================  ==========
Interface       Pins   Edge   Layers          Stretch (um)            Centres (um)          Step (um)
==============  =====  =====  ==============  ======================  ====================  ==========
ring            23     east   Metal5          y 171.02 to 228.98      172.20 to 227.64      2.52
core clock,     14     east   Metal3, Metal5  y 23.78 to 150.00       28.14 to 145.32       9.02
reset and test
error reports   81     south  Metal2, Metal4  x 2,479.36 to 2,959.36  2,482.56 to 2,956.32  5.93
write-back      141    north  Metal2, Metal4  x 3,692.56 to 3,861.88  3,693.12 to 3,861.12  1.20
register port   77     west   Metal3, Metal5  y 155.75 to 238.26      156.24 to 237.72      1.07
==============  =====  =====  ==============  ======================  ====================  ==========

Except on the east edge, pins follow the order of their names, with bus
bits in ascending order. The ``err_`` pins run from ``err_data[0]`` in the
west through ``err_first``, ``err_ready``, ``err_seq`` and ``err_symbol`` to
``err_valid`` in the east, under ``u_part2`` and ``u_part3``, and end 10 um
west of the rx buffer's halo. The ``wb_`` pins run from ``wb_addr[0]`` in
the west through ``wb_data`` to ``wb_valid`` in the east, over the east
region, which is the only stretch of the north edge that the partitions
leave. The ``cfg_`` pins run from ``cfg_ack`` in the south through
``cfg_addr``, ``cfg_clk``, ``cfg_rdata``, ``cfg_req``, ``cfg_rst_n`` and
``cfg_wdata`` to ``cfg_write`` in the north. They lie between the drop
buffer's halo and the partitions' halo, because the partitions leave no
horizontal track free at the level of their pins and the drop buffer blocks
Metal1 to Metal4 below. ``cfg_clk`` lies at y 165.90 um and ``cfg_rst_n`` at
y 202.44 um, both on Metal5.

The east edge carries the clocks and lanes whose matching matters, so its
pins are listed one by one below, from south to north.

===================  ===  ======  ======  ===================  ===  ======  ======
Pin                  Dir  Layer   y (um)  Pin                  Dir  Layer   y (um)
===================  ===  ======  ======  ===================  ===  ======  ======
``core_clk``         in   Metal3  28.14   ``ring_rx_data[5]``  in   Metal5  187.32
``core_rst_n``       in   Metal5  37.38   ``ring_rx_data[6]``  in   Metal5  189.84
``test_mode``        in   Metal3  46.20   ``ring_rx_data[7]``  in   Metal5  192.36
``scan_en``          in   Metal5  55.44   ``ring_rx_frame``    in   Metal5  194.88
``scan_in[0]``       in   Metal3  64.26   ``ring_rx_rst_n``    in   Metal5  197.40
``scan_in[1]``       in   Metal5  73.50   ``ring_tx_rst_n``    in   Metal5  199.92
``scan_in[2]``       in   Metal3  82.32   ``ring_tx_clk``      in   Metal5  202.44
``scan_in[3]``       in   Metal5  91.56   ``ring_tx_frame``    out  Metal5  204.96
``scan_in[4]``       in   Metal3  100.38  ``ring_tx_data[0]``  out  Metal5  207.48
``scan_out[0]``      out  Metal5  109.62  ``ring_tx_data[1]``  out  Metal5  210.00
``scan_out[1]``      out  Metal3  118.44  ``ring_tx_data[2]``  out  Metal5  212.52
``scan_out[2]``      out  Metal5  127.26  ``ring_tx_data[3]``  out  Metal5  215.04
``scan_out[3]``      out  Metal3  136.50  ``ring_tx_fwd_clk``  out  Metal5  217.56
``scan_out[4]``      out  Metal5  145.32  ``ring_tx_data[4]``  out  Metal5  220.08
``ring_rx_data[0]``  in   Metal5  172.20  ``ring_tx_data[5]``  out  Metal5  222.60
``ring_rx_data[1]``  in   Metal5  174.72  ``ring_tx_data[6]``  out  Metal5  225.12
``ring_rx_data[2]``  in   Metal5  177.24  ``ring_tx_data[7]``  out  Metal5  227.64
``ring_rx_data[3]``  in   Metal5  179.76
``ring_rx_clk``      in   Metal5  182.28
``ring_rx_data[4]``  in   Metal5  184.80
===================  ===  ======  ======  ===================  ===  ======  ======

Each forwarded clock sits among its lanes, and the ring pins are centred
200 um above the south edge.

5 Clocks
========

5.1 Clock pins
--------------

The block has four clock inputs and one clock output, listed below. The four
input clocks are mutually asynchronous. ``ring_rx_clk`` has the frequency of
``ring_tx_clk`` and an unknown phase, because one board oscillator feeds the
ring reference of every chip. Uncertainties are given in the Picotee-VCT
Specification, section 3.

=====================  ===  ===========  ===========  ==================================
Clock                  Dir  Func period  Shift        Source
=====================  ===  ===========  ===========  ==================================
``core_clk``           in   7.0765 ns    40 ns        chip clock, four times the
                                                      35.328 MHz sample clock
``ring_rx_clk``        in   10 ns        40 ns        forwarded by the upstream chip
``ring_tx_clk``        in   10 ns        40 ns        board ring reference
``ring_tx_fwd_clk``    out  10 ns        40 ns        ``ring_tx_clk`` inverted in the
                                                      block
``cfg_clk``            in   20 ns        40 ns        host
=====================  ===  ===========  ===========  ==================================

5.2 Insertion delays
--------------------

Insertion delays are measured from the clock pin of the block to the clock
pins of its registers and SRAMs. The flat figures are late arrivals with the
5% derate, taken over both levels on the netlists and nominal parasitics of
both, except the forwarded clock's edge, which is given from its early to
its late arrival. The means are those of the hand-off SDC, which is
written on the top with the partitions as Liberty views, so they count the
top's own registers only. The figures are listed below.

=================================  ================  ================  ==========
Clock and sinks                    Slow corner (ns)  Fast corner (ns)  Run
=================================  ================  ================  ==========
``core_clk``, all 7,253 registers  3.768 to 4.312    1.648 to 2.024    TE11, flat
and SRAM clock pins
``core_clk`` skew over the same    0.544             0.376             TE11, flat
sinks (limit 0.7)
``core_clk``, the top's 3,312      3.885 to 4.287    1.725 to 1.966    TE11, flat
registers
``core_clk``, mean over the top's  3.915             1.713             TW9, SDC
registers
``ring_rx_clk``, nine capture      0.703 to 0.763    0.306 to 0.329    TW9, flat
flops
``ring_rx_clk``, rx buffer write   0.706             0.302             TW9, flat
clock
``ring_rx_clk``, mean over its     0.712             0.302             TW9, SDC
registers
``ring_tx_clk``, mean over its     2.365             1.060             TW9, SDC
registers
``ring_tx_fwd_clk`` falling edge   2.903 to 3.209    1.293 to 1.429    TW9, flat
at its pin
``cfg_clk``, mean over its         0.636             0.271             TW9, SDC
registers
=================================  ================  ================  ==========

The core clock insertion must stay at most 5.1 ns, so that the chip can
balance the block with the precoder (Picotee-VCT Specification, section
3.1). The chip clocks the precoder and backchannel registers level with
the arrival of the core clock at the registers of the block, from which the
port budgets count (section 7.1). The Liberty abstract carries that arrival
in its clock-to-output and setup arcs.

The core clock branches of the partitions and of the top's registers are
aligned by the ECO on the extracted arrivals of the routed layout, not by
the tree step (Picotee-VCT Specification, section 3.1). The ECO delays the
east region's branch to the mean arrival of the strip's registers, and
then places the top's registers in the middle of the partitions' span. In
TW9 they arrive from 3.876 to 4.288 ns at the slow corner, and the
partitions' sinks from 3.783 to 4.312 ns. The alignment is made again on
every new layout.

5.3 Forwarded clocks
--------------------

The ring runs at 100 MHz, single data rate, with a forwarded clock in each
direction. The upstream chip launches its data on the falling edge of its
forwarded clock, which arrives as ``ring_rx_clk``. The block captures the
nine receive inputs on the next rising edge of ``ring_rx_clk``, in flops
that stand in a column beside the pins, and writes them into the rx buffer
in the same clock. Delay cells ahead of each capture flop match every lane
to the clock.

The transmit bits are launched by the rising edge of ``ring_tx_clk``.
``ring_tx_fwd_clk`` is the same clock inverted inside the block, followed
by a delay cell and two buffers that match its falling edge to the bits at
the pins. The nine transmit registers and the inverter hang on two sibling
leaves of the tree, so that both start from one clock arrival. The downstream chip captures each bit on the rising edge of the
forwarded clock, in the middle of the bit. The relations are given in the
Picotee-VCT Specification, section 3.2, and measured in the lane tables.
Their figures are summarized below, and the bench gives the pass-through
from receive pin to transmit pin.

===================================  ===========  ================  ================  ==========
Figure                               Limit        Slow corner       Fast corner       Run
===================================  ===========  ================  ================  ==========
receive lane, data less clock        0.25 ns      +0.018 to         0.000 to          TG9, flat
delay from the pins                  either way   +0.130 ns         +0.045 ns
rx buffer write clock to farthest    0.25 ns      0.058 ns          0.026 ns          TG9, flat
capture clock
transmit bit less forwarded          0.4 ns       -0.112 to         -0.048 to         TG9, flat
falling edge at the pins             either way   -0.056 ns         -0.026 ns
pass-through, pin to pin, mean       7 ring       5.20 ring clocks                    SO26, bench
and worst over the bench runs        clocks       and 5.54
===================================  ===========  ================  ================  ==========

6 Resets
========

Each clock domain has its own active-low reset. Assertion is asynchronous,
so no clock has to run to clear a register. Release passes a two-stage
synchronizer in the domain's own clock. The four resets and what each needs
are listed below.

=================  ===============  ==================  ===================================
Reset              Domain           Pin                 Condition
=================  ===============  ==================  ===================================
``core_rst_n``     ``core_clk``     east, Metal5        none beyond the minimum length
``ring_rx_rst_n``  ``ring_rx_clk``  east, Metal5        ``ring_rx_clk`` running at release
``ring_tx_rst_n``  ``ring_tx_clk``  east, Metal5        ``ring_tx_clk`` running at release
``cfg_rst_n``      ``cfg_clk``      west, Metal5        asserted only together with both
                                                        ring resets
=================  ===============  ==================  ===================================

Every reset must be held low for at least 80 ns. The register port observes
every reset in ``cfg_clk``, so that minimum assumes that ``cfg_clk`` runs
during the reset. What each reset clears is given in the Picotee-VCT
Specification, section 4.

The host must be able to drive each reset alone. At power-up it releases
``cfg_rst_n`` and ``core_rst_n`` first, writes chip id and master bit while
both ring resets are still asserted, and releases the ring resets only after
the acknowledge of that write (Picotee-VCT Interface, section 6.1). The ring
resets must therefore be under host control and not tied to the chip's
power-on reset alone. ``ring_rx_clk`` runs whenever the upstream chip's
``ring_tx_clk`` runs, also while that chip is in reset.

In functional mode every path from a reset pin is bounded by 7 ns from the
pin, with no hold check. In ``test_mode`` the synchronizers are bypassed and
each reset pin reaches its registers directly, so even a short pulse on a
reset pin clears its domain.

7 Port timing
=============

7.1 Budgets
-----------

The port budgets of the functional mode are listed below. The core,
register port and test budgets count from the mean arrival of their clock
at the registers of the block (section 5.2), not from its pin. The hand-off
SDC gives each of them against the clock pin of the register nearest that
mean. The ring budgets count from the clocks at the pins of the block.

=====================================  ===============================  ===========================
Ports                                  Functional mode                  Reference
=====================================  ===============================  ===========================
``err_*`` inputs                       arrive 2.8 ns after the edge     ``core_clk`` at registers
``err_ready``                          leaves 2.8 ns before the edge    ``core_clk`` at registers
``wb_*``                               leave 3.2 ns before the edge     ``core_clk`` at registers
``cfg_*``                              10 ns each way                   ``cfg_clk`` at registers
``ring_rx_data``, ``ring_rx_frame``    change 4.2 ns to 5.8 ns after    ``ring_rx_clk`` at its pin
                                       the rising edge
``ring_tx_data``, ``ring_tx_frame``    within 0.4 ns of the falling     ``ring_tx_fwd_clk`` at its
                                       edge                             pin
``scan_in``, ``scan_out``              a quarter of the period each     clock of the chain at
                                       way                              registers
``scan_en``, ``test_mode``             a quarter of the period          ``core_clk`` at registers
resets                                 asynchronous (section 6)
=====================================  ===============================  ===========================

In shift mode every port has a quarter of the 40 ns period each way. Each
input is assumed to be driven by an ``sg13g2_buf_4``. Each output drives
10 fF, and each ring output 40 fF, about the input of an output pad. The
chip times the block with its own drivers and loads, and keeps the ring
outputs near that load.

7.2 Ring ports at the pins
--------------------------

The receive window is taken at the block's pins. Data and frame are
captured on the rising edge after the one that their window refers to, so
at the pins they are stable for 4.2 ns before and after the capture edge.
Inside the block this window carries the 0.3 ns uncertainty and the lane
skew of section 5.3. The pad cells and the routes between the receive pads
and the block's pins are the chip's, and any difference between the ten
receive signals there narrows the window. The block does not budget for it.

The transmit window is likewise taken at the block's pins, and the chip
keeps the routes from the nine transmit pins and ``ring_tx_fwd_clk`` to
their pads matched. To time the window at its own pins, the chip constrains
the transmit outputs against the falling edge of ``ring_tx_fwd_clk`` of the
same cycle, with a multicycle of 0 for setup and -1 for hold, as the
block's constraints do.

7.3 Slack
---------

The worst slacks of the top are listed below, with the partition as its
Liberty view in the sign-off run SO18 on TW6 and flat over both levels of
TW9 in the project's own run. The sign-off run times the slow corner with
maximum RC and the fast corner with minimum RC, while the flat figures rest
on the flow's nominal extraction at both corners (section 11).

========================================  ==========  ==========  ===========
Check                                     Slow (ns)   Fast (ns)   Run
========================================  ==========  ==========  ===========
setup, functional mode                    +0.001      +0.076      SO18
hold, functional mode                     +0.072      +0.065      SO18
setup, shift mode                         +0.144      +1.623      SO18
hold, shift mode                          +0.204      +0.065      SO18
setup, flat, functional mode              +0.026      +0.073      TW9, flat
hold, flat, functional mode               +0.069      +0.058      TW9, flat
========================================  ==========  ==========  ===========

In SO18 the worst functional setup path at the slow corner runs from the
drop buffer's read data to its packet register
(``u_drop/u_buffer/u_macro/B_DOUT[27]`` to ``u_drop/packet_word[27]``), and
at the fast corner it ends at the transmit output ``ring_tx_data[5]``. On
TW8 the command's slack check alone failed the same read path by
0.014 ns, and TW9 drives every SRAM output that the ECO buffers with an
``sg13g2_buf_4`` instead (Picotee-VCT Runs, record power-12, section 3.5).
No whole sign-off of TW9 has been run. Recovery, removal and minimum pulse
width pass in both modes at all three corners in SO18, the closest being
removal at +0.117 ns in shift mode at the fast corner.

The partition alone gave a setup slack of +0.273 ns at the slow corner and
a hold slack of +0.080 ns at the fast corner in its sign-off run (SO26).

8 Power
=======

8.1 Supply pins and straps
--------------------------

The block has one supply, VDD at 1.2 V, and its ground VSS. Its supply pins
are TopMetal2 straps, 10 um wide, that run east to west over the whole
outline and end on the east and west edges. VSS and VDD alternate with
centres 45.36 um apart, so each net repeats every 90.72 um and neighbouring
straps are 35.36 um apart, well over the 5 um of the kit's rule TM2.bR. The
abstract draws each strap over its full length with a 2 um end piece at
each edge. The strap centres are listed below, in um above the south edge,
as the abstract gives them.

=====  ============================================================================
Net    Strap centres (um)
=====  ============================================================================
VSS    23.78, 114.50, 205.22, 295.94, 386.66, 477.38, 568.10, 658.82, 749.54,
       840.26, 930.98
VDD    69.14, 159.86, 250.58, 341.30, 432.02, 522.74, 613.46, 704.18, 794.90,
       885.62
=====  ============================================================================

The chip's grid joins every strap at both ends. The ends alternate between
VSS and VDD, so they are joined by TopMetal2 continuations into the chip's
grid, or through a collector on another layer for each net, and not by one
TopMetal2 line along the edge. Where a chip TopMetal2 line runs beside a
strap for more than 50 um, TM2.bR applies across the boundary as well.
Inside the block, TopVia2 joins the straps to TopMetal1 straps, which feed
the rows of the top and form the supply pins of the partitions.

8.2 Currents
------------

Power is taken at the typical corner on the activity of the bench's
sustained workload, with the SDC's loads and extracted parasitics, and the
current of each supply is that power over 1.2 V. The figures are listed
below. VSS carries the same current as VDD. The top's sign-off counts
each partition with the 6.184 mW of the partition's own run, and splits the
rest by the groups of its power analysis.

================================  ==========  ================  ===========
Part                              Power (mW)  VDD current (mA)  Run
================================  ==========  ================  ===========
whole block                       55.72       46.43             SO20, SO26
four partitions                   24.74       20.61             SO26
top clock tree                    12.56       10.47             SO20
top registers and logic           12.40       10.33             SO20
two 256x32 SRAMs                  6.02        5.02              SO20
================================  ==========  ================  ===========

SO20 is the release run on TW9. Release 1.1 took 69.8 mW for the block and
20.3 mW in the top's clock tree (record power-12). Glitch power is left out,
and the slow and fast corners were not analysed.

8.3 Static IR drop
------------------

The static drop of the block is limited to 3% per rail, shared as 1.5% in
each partition and 1.5% at the top, because the drops of the two levels add.
These limits count from the TopMetal2 straps, which the analysis takes as
ideal supplies over their full length. The measured drops are listed below.

=====  ==============  ==============  ==============  ======================
Rail   Partition       Top             Both levels     Run
=====  ==============  ==============  ==============  ======================
VDD    0.093%          0.105%          0.197%          SO26, SO18
VSS    0.137%          0.153%          0.291%          SO26, SO18
limit  1.5%            1.5%            3%
=====  ==============  ==============  ==============  ======================

The top's worst drop is 1.26 mV on VDD, at a delay cell of the core clock
tree at (1,850.95, 241.64) um, and 1.84 mV on VSS, at a core clock buffer
at (1,862.84, 237.84) um. Both lie at the north edge of the south strip,
near the foot of the channel between ``u_part1`` and ``u_part2``.
``make ir-sum`` adds the worst drops of the two levels for each rail, so
its sum bounds the drop at any cell of a partition.

The drop along the TopMetal2 straps and everything outside them are the
chip's. An estimate from the sheet resistance that the analysis uses for
TopMetal2 (0.0145 ohm per square) gives 5.6 ohm from end to end of one
strap. With each net's current spread evenly over its ten VDD or eleven VSS
straps, a strap fed at both ends drops most at its middle, by its current
times 5.6 ohm divided by eight. Fed from the east end only, it drops most
at the west end, by its current times 5.6 ohm divided by two. The
estimates for VDD, the net with fewer straps, take the whole block's
46.4 mA of section 8.2, or 4.64 mA a strap, and are listed below.

====================================  ====================  ===========
Feed                                  Largest drop          Run
====================================  ====================  ===========
both ends, at the middle              3.2 mV (0.27%)        estimate,
                                                            SO18
east end only, at the west end        13.0 mV (1.08%)       estimate,
                                                            SO18
====================================  ====================  ===========

Even with the straps fed from the east end only, the estimate and the
block's own VDD drop of 0.197% in the table above add to 1.28%, within the
3% of the Picotee-VCT Specification.

8.4 Electromigration
--------------------

DC currents are held to the average current limits of the kit's technology
LEF by the project's own check, which reads the current of every segment
from the IR analysis. The worst ratios of current to limit are listed
below.

=================================  ==========  ===========
Place                              Ratio       Run
=================================  ==========  ===========
partition, VSS Metal1 rail         0.581       SO26
top, VSS Metal1 rail               0.689       SO18
top, TopMetal2 strap               not seen
=================================  ==========  ===========

The top's worst segment is a VSS Metal1 rail in the south strip at
(1,836.49, 238.14) um, below the channel between ``u_part1`` and
``u_part2``. The analysis takes the TopMetal2 straps as ideal, so it sees no
current in them. By the LEF's limit of 16 mA/um, a 10 um strap carries up to
160 mA, so one strap could carry the whole block's 46.4 mA of section 8.2.

9 Test
======

The block has full scan in five chains, one clock domain each, so no chain
needs a lockup latch. In shift, ``test_mode`` and ``scan_en`` are held at 1
and every clock pin runs at 25 MHz. ``scan_en`` selects the scan input of
every register and enables every clock gate. ``test_mode`` bypasses the
reset synchronizers, and the tester holds all four resets released while it
shifts, because some of them reach two domains. In functional mode both
test inputs are 0 and ``scan_out`` is not specified.

The chains are listed below. Registers are stitched after placement, each
chain from its input pin to the nearest register next, with the two stages
of a synchronizer kept together, so the order within a chain follows the
layout. Chain 0 runs from ``scan_in[0]`` through ``u_part0``, ``u_part1``,
``u_part2`` and ``u_part3`` in that order to ``scan_out[0]``.

=====  ===============  =========================  =========  ==========  ==========
Chain  Clock            Content                    Registers  Load (us)   Run
=====  ===============  =========================  =========  ==========  ==========
0      ``core_clk``     the four partitions        3,924      157.0       SO26
1      ``core_clk``     top core logic             3,312      132.5       TE11
2      ``ring_rx_clk``  ring receiver              30         1.2         TW9
3      ``ring_tx_clk``  ring transmitter, drop     239        9.6         TW9
                        buffer write side
4      ``cfg_clk``      register port              84         3.4         TW9
=====  ===============  =========================  =========  ==========  ==========

The load time is the register count at 40 ns per shift. The chains shift on
their own clocks and can be loaded together. Chain 0 holds 981 registers in
each partition, as SO26 counts them and the partition's scan flush shifted
them on PW3. The top's scan flush traces the counts of chains 1 to 4 from
``scan_in`` to ``scan_out`` through the scan inputs of the final netlist of
TW9, and of TE11 for release 1.3, whose chain 1 holds the new register.

10 Checks at hand-off
=====================

10.1 Sign-off command
---------------------

The machine's ``signoff`` command is the project's sign-off. Release 1.2
is signed off by ``signoff/vct_part.toml`` and ``signoff/vct.toml``, which
include the locked limits. Besides the locked goals on throughput,
pass-through and die area, the top's configuration holds the power of the
typical corner on the workload to at most 14.0 mW in the clock network
(``clock_power_mw``) and 63.5 mW in all (``power_mw``). The ECO
configurations of release 1.1 are no longer kept. Releases 1.1 and 1.0 are
rebuilt from their own commits, 290709f and 64c3579, with the
configurations of those commits.

The partition's whole run SO26 on PW3 ended as follows::

    SIGNOFF PASS vct_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's whole run SO18 on TW6 ended as follows::

    SIGNOFF FAIL vct (not signed off): 31 passed; failed: record; not applicable: frozen, faults

The release runs, which also plant the faults of the project's own checks,
ran on PW3 and TW9 and ended as follows (SO27 of the partition, SO20 of the
top)::

    SIGNOFF PASS vct_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS vct: 33 passed; not applicable: frozen

Run M6 is ``make signoff`` from a clean checkout of commit 9eb530b. It
rebuilt PW3 and TW9 byte for byte, and its sign-off runs ended as follows (SO29
of the partition, SO21 of the top)::

    SIGNOFF PASS vct_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vct: 32 passed; not applicable: frozen, faults

The checks are listed below by group.

=========================================  =====================  ===========  ===============
Checks                                     What they cover        Top SO18     Partition SO26
=========================================  =====================  ===========  ===============
lock, design, bench, coverage, mutants,    function on RTL and    pass         pass
gatesim                                    netlists
size, equiv, rtl, structure, crossings     logic and clock        pass         pass
                                           crossings
placement, macros, grid, routing,          layout, power grid,    pass         pass
antenna, power, ir                         static drop
lvs                                        kit deck               pass         pass
drc                                        kit deck               pass         pass
corners, parasitics, slack, electrical,    timing in both modes   pass         pass
sdc, constrained, exceptions               at three corners
clocks                                     clock trees, slew,     pass         pass
                                           port skew
goals                                      throughput,            pass         pass
                                           pass-through, die
                                           area, clock and total
                                           power
levels                                     the partition's own    pass         none to judge
                                           run
rebuilt                                    committed hand-off     pass         none to judge
                                           views
faults                                     planted faults of the  not judged   not judged
                                           project's checks
record                                     figures of the run     fail         pass
                                           table
=========================================  =====================  ===========  ===============

SO18's record check compared the run with the top's rows of an earlier
release and failed on the cell area (452,911 against 477,250 um2), the
excepted endpoints (3,499 against 3,507) and the power (55.70 against
69.84 mW). The top's rows of the run table were then written again from
SO18. The partition's rows were written again from SO25, the first
sign-off of PW3, and SO26 matched them. The faults are planted only in a
release run, 11 at the top and 2 in the partition, so SO26 and SO18 did
not judge them.

10.2 Project checks
-------------------

The project's own scripts cover what the command does not measure. They
are listed below with the layout, or for a supply check the sign-off run,
that each read.

=========================================  ==============================  ===========  ===========
Check                                      Target                          Result       Run
=========================================  ==============================  ===========  ===========
flat timing of both levels, functional     ``make flat-timing``            pass         TW9, PW3
mode, both corners, core clock skew and
insertion, lane tables
flat timing of both levels, shift mode,    ``make flat-timing``            pass         TW9, PW3
both corners
Liberty abstract against flat timing,      ``make abstract-check``         pass         TW9, PW3
every port, both corners and modes,
within 0.020 ns (668 rows)
scan shift through every chain of the      ``make scan-flush-part``        pass         PW3
partition's final netlist, 981 registers
scan shift through every chain of the      ``make scan-flush-top``         pass         TW9, PW3
top's final netlist, five chains
DC current against the LEF, partition,     ``make em-part``                pass         SO26
worst ratio 0.581
DC current against the LEF, top,           ``make em-top``                 pass         SO20
worst ratio 0.691
static drop of both levels added,          ``make ir-sum``                 pass         SO26, SO20
worst 0.291% on VSS
TopMetal2 spacing (TM2.bR), 20 pairs,      ``make tm2-spacing``            pass         TW9
closest 35.36 um
metal minimum area along the partition     ``make edge-area``              pass         TW9
edges in the top's GDS
utilization, channels, plain channels,     ``make top-floorplan-check``    pass         TW9
orientation, pin sides and routing
layers of the top
antenna ratio by the kit's stricter        ``make strict-antenna``         pass         PW3
deck (a diode counts only where the
gate's own lower metal joins it),
partition, no marker
the same, top                              ``make strict-antenna``         pass         TW9
no unknown control output after reset      ``make xcheck``                 pass         frozen RTL
=========================================  ==============================  ===========  ===========

The stricter antenna check keeps no planted fault at release 1.2. At
commit 290709f it failed on release 1.0's top GDS with 34 markers. The
floorplan check also reports the largest square of rows without cells,
which has no limit: 102.06 um on both the placed and the final layout of
TW9, beside the drop buffer.

10.3 Not checked
----------------

The items below were checked neither by the command nor by the project's
scripts. Those of the layout fall to the chip. Metal fill and density are
open items of section 11.

=========================================  ================================================
Item                                       Reason and cover
=========================================  ================================================
DRC inside the partitions at the top       the partitions and the kit's SRAMs are black
                                           boxes in the top's deck. Each partition passed
                                           its own deck
drop and current in the TopMetal2 straps   taken as ideal (section 8.3)
capture in test mode                       not a timed mode. No test patterns were
                                           generated and no fault coverage measured
equivalence in test mode                   compared with ``scan_en`` and ``test_mode`` at
                                           0 only. The scan flush covers the chains
the forwarded-clock multicycle             not proved by the command. The bench's
                                           downstream model samples every transmitted bit
                                           on the forwarded rising edge and checks every
                                           packet
the spare cells                            tied off and on no scan chain, so neither the
                                           bench nor the scan flush exercises them
=========================================  ================================================

11 Open items
=============

The open items of the hand-off are listed below.

====  =================================================  ===================================  ===========
Item  Case                                               Effect on integration                Run
====  =================================================  ===================================  ===========
1     The limits of the block take the whole 3%          the chip sets its own share for
      static drop from the TopMetal2 straps, and the     the straps and its grid
      drop along the straps is not analysed.             (section 8.3)
2     The platform's extraction rules hold a single      the chip reads the corner SPEF, or   SO6
      nominal model. The corner SPEF of each level       applies its own RC margin to the
      scale its capacitance as the sign-off command      abstract, or extracts the GDS at
      does (1.12 slow, 0.88 fast, resistance             its own corners
      unchanged), which gives the command's wire
      capacitance at each corner (407.79, 364.10 and
      320.41 pF at the top of release 1.0). Flat
      timing, the lane tables and the Liberty abstract
      rest on the nominal SPEF at both corners.
3     Each of the partition's 60 inputs has one diode,   the chip's antenna run covers the    PW3, TW8,
      which the partition's route step places beside     block's GDS                          TW9
      the input's first load, 36 to 105 um from the
      pin. The top's wire to each input passes the
      router's antenna check with half the gate area
      behind it. The kit's stricter deck finds no gate
      over 200 on the partition's GDS of PW3 or on the
      top's GDS of TW8, which differs from TW9 only in
      the sizes of the ECO's buffers (section 10.2).
      The spares are on no scan chain and untested.
4     The block is delivered without metal fill, and     the chip fills the whole die, the
      the command's DRC does not check density.          block included, and checks density
                                                         there
5     In the command's DRC of E7, four M4.d (Metal4      a flat DRC of the chip confirms      SO6, SO18
      minimum area) markers lie inside the partitions,   those places
      one in each at the pin access of ``rd_data[51]``.
      The M3.d marker of the earlier layout E4 is gone.
      The deck's cut-down layout lacks the Via4 cell
      there and leaves 0.135 um2 of Metal4, against
      0.147 um2 in the flow's GDS and 0.144 um2 in the
      rule. The check passed, since the partitions are
      black boxes there, and the flow's GDS passed
      ``make edge-area`` at those places. The other
      rule tables of SO6 hold no marker, and the
      command's DRC of TW6 in SO18 found none.
6     No register order of the chains is handed off.     test patterns take the order from
                                                         the final netlist
7     The partition's bench leaves mutants 15, 24 and    a fault in that logic would pass     SO26
      27 of the draw over all modules (the lanes'        the block's own tests
      saturation constants) and 105 and 106 of the
      control draw (the controller's idle and
      first-load terms) alive. The top's survivors are
      discussed in the Picotee-VCT Specification,
      section 9.3.
8     The top's idle register banks listed in the        the block's power of section 8.2     SO16
      Picotee-VCT Specification, section 3.3, stay       includes them
      ungated, because gating them needs an RTL
      change. On release 1.1, 625 registers clocked on
      every cycle changed less than once in 2,800
      cycles of the workload and took 3.49 mW.
====  =================================================  ===================================  ===========

12 Release 1.3 change
=====================

Release 1.3 adds one field to the register map, given below. Every other
register and field is that of release 1.2.

========  ====  =========================  ======  ==========================================
Register  Bit   Field                      Kind    Change
========  ====  =========================  ======  ==========================================
STATUS    14    ``exchange_timeout_seen``  sticky  reads 0 on release 1.2, and from release
                                                   1.3 is set in every core cycle in which
                                                   ``exchange_timeout`` is set, cleared by
                                                   ``clear_status`` and by a core reset
========  ====  =========================  ======  ==========================================

The change uses seven of the ``regs`` group's thirteen spares (one NOR,
both inverters, the multiplexer, both NANDs and one register), and their
seven tie cells stay placed with open outputs. The new register is on chain
1 between ``u_xchg/units[10]`` and ``u_xchg/units[9]`` (section 9), and is
clocked by ``clknet_leaf_0_core_clk_regs``. The group keeps one NOR, one
register, its clock gate and its buffer.

The masks whose shapes changed between the GDS of release 1.2 (TW9) and of
release 1.3 (TE11) are listed below, as ``make eco-mask-diff`` found them.
Only the top cell changed. A via is a cell of its own in the GDS, so it
counts by placement, and a new Via1 changes Metal1 by its enclosure.

=========  ==========  ===========  =============
Layer      GDS layer   Changes      Area (um2)
=========  ==========  ===========  =============
Metal1     8/0         20           0 (vias)
Via1       19/0        20           0 (vias)
Metal2     10/0        206          77.7
Via2       29/0        108          0 (vias)
Metal3     30/0        189          463.3
Via3       49/0        21           0 (vias)
Metal4     50/0        47           33.9
Via4       66/0        10           0 (vias)
Metal5     67/0        15           370.1
=========  ==========  ===========  =============

TopVia1, TopMetal1, TopVia2, TopMetal2 and every layer below Metal1 are the
same in both files. The change rerouted 25 nets: 15 whose pins changed, the
seven emptied tie nets, which are gone, and three neighbours that the
router moved (Picotee-VCT Runs, record eco-13, section 3.1).

13 Releases 1.4 to 1.7
======================

Release 1.4 is a base-layer revision of the top with the outline, pins,
supply straps and register map of release 1.3. STATUS bit 14
(``exchange_timeout_seen``) is now built in the base layers with the rest
of the register file, and reads as section 12 gives it. The partition is
release 1.2's. Where this section gives a figure, it replaces the one of
the sections above, which are those of releases 1.2 and 1.3.

Release 1.5 is the next base-layer revision, with the same outline, pins,
straps, register map and partition. Its RTL mends five faults, and at the
ports it differs from release 1.4 as follows:

* an own packet that a forwarded frame cuts ends one beat ahead of the
  forwarded header, so the frame bit is low between the two and the
  forwarded packet arrives whole;
* a master whose returned token is newer than its pending sequence serves
  that sequence instead of waiting;
* after an abandon, ``err_ready`` stays low until the block's own part has
  been read, up to 7.5 us;
* resets set none of ``STATUS`` bits 7 to 11.

Release 1.6 is the next base-layer revision, again with the same outline,
pins, straps, register map and partition. Its RTL mends three faults, and
at the ports it differs from release 1.5 as follows:

* a chip that passes token(c) while the readout of c is pending, c being
  the sequence that it served last, gives that block up, writes back its
  own part and takes reports again (Picotee-VCT Specification, section
  5.3);
* in ``test_mode`` a reset pulse of any length clears both sides of the own
  packet FIFO and of the drop buffer and the rx buffer reader, and sets no
  ``STATUS`` flag;
* the board may assert any reset at any time, and a register transfer in
  flight is dropped at either reset's assertion;
* a write cut by a reset may or may not have been performed, and ``STATUS``
  bits 7 to 11 stay clear for five core cycles after a core reset instead
  of four.

Release 1.7 is the next base-layer revision, again with the same outline,
pins, straps, register map and partition. Its RTL mends one fault of
release 1.6 in the rx buffer's forward marks. At the ports, a
``ring_rx_rst_n`` while an own packet leaves now cuts only the forwarded
packet, also when a forwarded packet passed in the eight beats before the
assertion, and no beat of an rx buffer entry that was not written before
the assertion leaves ``ring_tx`` (Picotee-VCT Specification, section 4).

The figures below are those of release 1.7's layout, TG9, and of its
sign-off run SO72.

13.1 Clock gates
----------------

47 clock gates (``sg13g2_slgcp_1`` through ``vct_clock_gate``) now serve
register banks of the top that load seldom (Picotee-VCT Specification,
section 3.5), for 86 gates in use at the top. Each gate's test enable is
``scan_en``, so in shift every gated register shifts as before and the
chains of section 9 keep their clocks; chain 1 holds 3,344 registers,
chain 3 holds 252 and chain 4 holds 91 in release 1.7. In capture the gates
follow their functional enables. The gates sit below the trunk and branch
buffers, and the clock step delays each gated group to the latest group's
mean, so the insertion delays of the block move as given below.

=================================  ================  ================  ==========
Clock and sinks                    Slow corner (ns)  Fast corner (ns)  Run
=================================  ================  ================  ==========
``core_clk``, all registers and    3.870 to 4.506    1.710 to 2.105    TG9, flat
SRAM clock pins
``core_clk`` skew over the same    0.636             0.395             TG9, flat
sinks (limit 0.7)
=================================  ================  ================  ==========

13.2 Power
----------

The block's power on the bench's workload at the typical corner is listed
below, as the command's power check on TG9 (SO72) and the partition's
sign-off (SO48) count it.

================================  ==========  ================  ===========
Part                              Power (mW)  VDD current (mA)  Run
================================  ==========  ================  ===========
whole block                       44.40       37.00             SO72, SO48
four partitions                   24.74       20.61             SO48
top clock tree                    9.20        7.67              SO72
top registers and logic           4.44        3.70              SO72
two 256x32 SRAMs                  6.02        5.02              SO72
================================  ==========  ================  ===========

The static drop and the supply currents fall with the power, and the
figures of sections 8.3 and 8.4 stand as upper bounds; the runs of this
release are given in the README.

13.3 Timing abstract
--------------------

The Liberty views, LEF and SDC in ``handoff/vct/`` are written from TG9.
The LEF has the same 336 signal pins, and the SDC the same clocks, budgets
and exceptions. The arcs of the abstract moved with the rebuilt tree and
placement. The abstract check compares every arc with flat timing within
20 ps. The transmit bits' setup against the forwarded clock is +0.076 ns
and their hold +0.178 ns at the slow corner, the thinnest margins of the
ring ports (SO72).

Each corner's view is written in an analysis session that holds that
corner alone, for the partition's views that the top reads as for the
top's own, because a session with several corners loaded gives the fast
view the slow corner's delays. The first clock-to-output table entry of
each view shows the corners apart (``cfg_ack`` against ``cfg_clk``, files
read at commit a8746a7, TG9).

===========================  ==========  ==========  ==========
View                         Slow (ns)   Typ (ns)    Fast (ns)
===========================  ==========  ==========  ==========
``vct_part``, built by the   2.122       1.343       0.915
flow from PW3
``vct``, ``handoff/vct/``    1.814       1.167       0.788
===========================  ==========  ==========  ==========
