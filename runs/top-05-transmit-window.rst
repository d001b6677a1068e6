====================================
Run top-05: Ring Transmit Window
====================================

1 Cause
=======

Each transmit bit must change within 0.4 ns of the falling edge of
``ring_tx_fwd_clk`` at the pins, and the window carries the ring's 0.3 ns
uncertainty. From the first synthesis on, the bits missed the late side, by
0.34 ns at synthesis and by 0.84 ns on the placed databases of P3 to P6. The
worst path reads as follows:

::

    0.000  ^ u_ring_tx/output_data[6]/CLK (ideal)
    0.395  ^ .../Q (sg13g2_sdfrbpq_2)
    0.189  ^ output804/X (sg13g2_buf_16)
    0.358  ^ ring_tx_data[6] (out)        arrival 0.941
    clock ring_tx_fwd_clk (fall edge), network delay (ideal) 0.000; -0.300 + 0.400 -> required 0.100

The cause is structural. The bits leave through a register with a
clock-to-output delay of 0.41 ns at the slow corner and 0.17 ns at the fast
corner into 40 fF, while the forwarded clock passes one ``sg13g2_inv_4``
(0.11 and 0.06 ns). The clock edge leads the bits by about 0.3 ns, and the
window leaves 0.4 - 0.3 = 0.1 ns on its late side.

2 Fix
=====

The kit cells were measured into 40 fF, with the results below.

=============================  ==========  ==========
Path                           Slow (ns)   Fast (ns)
=============================  ==========  ==========
``dfrbpq_1`` CLK to Q          0.41        0.17
``dfrbpq_1`` and ``buf_4``     0.42        0.18
``inv_4``                      0.11        0.06
``dlygate4sd1_1`` and inv_4    0.40        0.19
``dlygate4sd2_1`` and inv_4    0.50        0.24
=============================  ==========  ==========

``flow/vct/floorplan.tcl`` puts a ``sg13g2_dlygate4sd2_1``
(``ring_tx_fwd_clk_match``) between the inverter and the port, on the net
``ring_tx_fwd_clk_matched``. Both cells and both nets are ``dont_touch``, so
repair and port buffering leave them alone, and the port buffers fell from
185 to 184. The window itself is not relaxed, and ``ring_tx_fwd_clk`` keeps
no output delay because it carries the generated clock that the window is
measured against.

P5 tried a setup cut on the window for the flow mode only, before the tree.
The output path was then not repaired and its arrival rose from 0.94 to
2.05 ns, so the cut was reverted.

3 Figures
=========

Before the tree the window cannot be judged. OpenSTA gives the generated
clock zero latency while its master is ideal. With ``set_propagated_clock``
on ``ring_tx_fwd_clk`` alone the latency stayed 0. With ``ring_tx_clk``
propagated as well, the unbuffered net before the tree gave a latency of
0.675 ns and a clock-to-output of 0.667 ns, -0.59 ns, which means nothing.
The runs compare as follows, with ideal clocks.

=====  ========================  ===================  ===================
Run    Forwarded clock path      Late side, slow      Late side, fast
=====  ========================  ===================  ===================
T1     inverter                  -0.34 ns (no wires)  \-
P4     inverter                  -0.84 ns             \-
P5     as P4, setup cut          not timed            \-
P6     inverter and delay cell   -0.84 ns             -0.50 ns
=====  ========================  ===================  ===================

The delay cell lies on the generated clock's source path, which ideal clocks
do not see, so P6 reads the same as P4 at the slow corner.

4 Open
======

The window stays open. At the tree, the inverter must hang on the same leaf
as the nine output registers, and the delay cell (``sd1``, ``sd2`` or
``sd3``) is then chosen by hand at both corners, because ``repair_timing``
must not touch a clock that is also data. ``signoff --early`` passes the port
as constrained, and only OpenSTA's own ``check_setup`` lists it. The
multicycle paths of the window still need the project's proof.
