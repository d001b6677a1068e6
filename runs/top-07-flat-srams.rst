===================================================
Top runs P10 to E3: flat ring SRAMs, route and ECO
===================================================

1 Floorplan
===========

The floorplan of record top-06 overflowed at global route in the ring band
between the two upright 256x32 SRAMs. Both SRAMs now lie flat (MX) at the
foot of the south strip under ``u_part2`` and ``u_part3``, with Metal5 straps
across their Metal4 supply pins, the ring pins at 200 um on the east edge and
the register port beside the south strip (Picotee-VCT Design Review, section
3). The first floorplan run placed the SRAMs before the grid was changed, and
pdngen then found no crossing layer::

    [WARNING PDN-0110] No via inserted between Metal4 and TopMetal1 at (2438.4300, 3.7800) - (2438.7000, 140.7500) on VSS

The Metal5 straps of the SRAM grid removed all such warnings. Every run
below used eight threads on cores 4 to 11, the partition's views written
from its signed-off ``6_final`` database one corner a session, and timing
read one corner a session.

2 Runs
======

The runs are listed below. WNS and hold are those of the slow corner on the
flow's nominal extraction unless marked SO (the sign-off command) or flat
(``scripts/flat_timing.tcl`` with both levels' netlists and SPEF).

=====  ===============================================  ==============================  ==================
Run    Change                                           Timing                          Result
=====  ===============================================  ==============================  ==================
P10    flat SRAMs, capture column, forwarded-clock      global route 0 overflow,        routed, 0 DRT
       trim buffers                                     WNS +0.02 on its parasitics     violations
SO1    whole sign-off of P10's final                    setup -0.817, hold -0.055 (SO)  7 checks failed
P11    setup margin 0.4, slew and cap margin 20%,       before ECO -0.816, after ECO    flat skew 1.146 ns
       scan input buffers, supplies of the trim cells   -0.203                          against 0.7
SO2    sign-off of P11 without DRC and bench            setup -0.666 (SO)               3 checks failed
P12    wires over 400 um buffered after placement       before ECO +0.310, hold -0.074  routed, 0 DRT
E2     ECO on P12: partition pins and top tree          flat setup +0.031, flat skew    skew 12 ps over
       aligned to the view's middle                     0.712
E3     ECO on P12: top tree centred in the partitions'  flat setup +0.031, flat skew    rx lane 0.248 ns,
       flat span                                        0.651                           2 ps from its limit
E4     ECO on P12: as E3, and receive lanes trimmed     flat setup +0.031, skew 0.651,  own checks pass
       on the extracted layout                          lanes -0.058 to +0.106
SO3    whole sign-off of E3                             stopped in DRC                  no other failure
SO4    whole sign-off of E4                             setup +0.023, hold +0.036 (SO)  SIGNOFF PASS
=====  ===============================================  ==============================  ==================

3 What the sign-off runs found
==============================

SO1 was the top's first whole sign-off. It passed lock, design, bench,
equivalence, placement, parasitics, corners, coverage, clocks, constrained,
sdc, exceptions, antenna, routing, power, rtl, LVS, mutants, gatesim and
macros, and failed these:

- structure and crossings: the configuration had no ``[[allow]]`` for the
  register port's unused bits and no ``[[crossing]]`` list. Both were written
  from the specification and pass since.
- grid and ir: the forwarded clock's two trim buffers are dont_touch, and
  ``global_connect`` passes over such cells, so their supply pins were on no
  net. They are released around ``global_connect`` now.
- electrical: 46 pins over the slew limit and 34 over the capacitance
  limit, worst ``u_regs/chip_id[0]`` at 418 fF, and ``scan_in[4]`` met a
  flop with no buffer, because the chains are stitched after port buffering.
- slack: ``u_xchg/held_seq`` to ``u_xchg/write_pair`` at -0.817 ns, driven by
  an inv_1 into 290 fF, and removal and hold in shift from the reset ports
  into other domains.

The run was stopped in DRC. Its Metal4 deck had found 4 errors by then::

    M4.d Min. Metal4 area (um2) = 0.144 4
       polygon: (940.7,308.97;940.7,309.54;940.9,309.54;940.9,308.97)

They lie at the same place in every partition, at the pin access of
``rd_data[56]``. In the flow's GDS that piece is 0.146 um2 (0.21 x 0.715 um,
with the Via3 and Via4 cells that land on it), and it passes. In the layout
that the command builds for its deck (``drc/checked.gds``) the partitions
are cut down and the via cells there are missing (68,458 Via3 shapes against
990,614 in the flow's GDS), which leaves the 0.2 x 0.57 um wire alone.

SO2 left out DRC, bench and the function checks. Setup was -0.666 ns at
``u_part1/rd_data_valid`` into ``u_stage1/chain_rd_data_out``, through two
nand2_1 cells driving 0.22 and 0.17 pF 800 um apart; 2 pins were over the
slew limit and 3 SRAM outputs (``B_DOUT``) over their 64 fF. The crossings
from the reset ports in shift had lost their bound to a false path.

4 Causes and fixes
==================

Long wires. The placement's repair saw no slew or load violation on wires
of 800 um driven by one small gate, and the routed wires came out 1.6 ns
slower than placement predicted. A margin on setup repair did not reach
them. ``flow/vct/repair.tcl`` now runs ``repair_design -max_wire_length 400``
before setup repair, and P12 met setup before its ECO by +0.310 ns, against
-0.816 ns for P11.

SRAM outputs. The ECO now puts a buffer beside each 256x32 SRAM output whose
wire spans more than 150 um; 12 were buffered.

Core clock skew. The tree was balanced on placement parasitics, partition
pins against the top's registers. The flat check of P11 showed::

    top registers            3311   2.956     3.485   0.529
    u_part0 registers        981    3.478     3.914   0.436
    u_part3 registers        981    3.666     4.102   0.436

The partition pins had spread by 0.19 ns once routed, and the top's
registers came 0.5 ns before the partitions' own. The ECO now measures the
routed arrivals and places delay cells ahead of each early partition's
branch buffer and ahead of the top's root buffer. In E2 the top's target was
the middle of the view's clock tree path range (1.075 to 1.441 ns), which
left the flat skew at 0.712 ns, because the partition's registers arrive
1.24 to 1.69 ns after its pin in flat timing. E3 centres the top's registers
in the span from the earliest partition SRAM (1.12 ns after its pin) to the
latest partition register (1.69 ns).

Shift resets. A reset that reaches another domain is held released during
shift. The SDC first cut those paths, which removed the crossing bound,
then bounded them by 40 ns, which broke the 7 ns limit on bounds. They now
keep their setup check at the shift period and lose only hold and removal.

5 Result
========

E4 is the top's result. Its ECO log gives the clock alignment and the lane
trim::

    [INFO FLW-0182] u_part0 clock pin 2.269 ns, delayed 0.123 ns to 2.415 ns
    [INFO FLW-0184] top registers 0.559 ns early, delayed 0.543 ns, now 3.469 to 3.993 ns in 3.448 to 4.105 ns
    [INFO FLW-0185] ring_rx_data[4] lane 0.218 ns late, 1 swaps, now 0.036 ns

Flat timing of E4 (``make flat-timing``) passes at both corners in both
modes. The core clock reaches its sinks as below at the slow corner::

    top registers            3311   3.500     4.028   0.529
    u_part0 registers        981    3.666     4.102   0.436
    u_part2 SRAM clock pins  4      3.451     3.685   0.234

The table below compares E4 with P11, the first routed top with an ECO.

=================================  ================  ================
Figure (flat, slow corner)         P11 after ECO     E4
=================================  ================  ================
setup WNS                          -0.205 ns         +0.031 ns
worst hold                         +0.019 ns         +0.096 ns
core_clk skew                      1.146 ns          0.651 ns
core_clk insertion                 2.956 to 4.102    3.451 to 4.102
worst receive lane                 +0.247 ns         +0.106 ns
=================================  ================  ================

The whole sign-off run SO4 on E4 ended::

    PASS  drc          3 of 3 items passed, 7283 s
            note: black boxes, not checked inside: vct_part (passed in build/signoff/vct_part/report.json)
    SIGNOFF PASS vct: 31 passed; not applicable: frozen, rebuilt, faults

Setup was +0.023 ns and hold +0.036 ns with the partition as its Liberty
view, and the static drop 0.12% on each rail; ``make ir-sum`` adds the
partition's to 0.26% on VSS against 3%. A recording run had written the
top's 16 main figures to ``runs/signoff.csv`` before, and SO4's record check
compared them. The DRC took two hours, most of it in two rule tables. Its
Metal3 and Metal4 tables reported 1 M3.d and 4 M4.d errors at partition pin
accesses, the same places as in SO1, and the check passed; the deck's note
says that the partitions are black boxes there. The flow's GDS is clean at
those places by ``make edge-area``.

The partition's whole sign-off was run again (SO7) because the bench had
changed, and passed. The ECO procedures were moved to ``flow/common`` for
both levels, and a rebuild of the partition's ECO and final stages with
them gave the same database and an identical GDS. The clock procedures of
the top moved to ``flow/vct/clocks.tcl`` after P12's tree step had run with
them inline, and the tree step was not run again after the move.

6 Not run
=========

``make signoff`` was not run end to end from a clean checkout; each stage
ran through its own make target. The strict antenna deck of the kit was not
run on the top's GDS; the command's antenna check passed, and it notes that
the partition's inputs have no antenna figures in its abstract.
