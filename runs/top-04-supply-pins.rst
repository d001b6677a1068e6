=================================
Run top-04: Top Supply Pins
=================================

1 Cause
=======

A count of open supply pins on the placed database of P3 found 6,298, all on
cells that ``repair_design`` and ``repair_timing`` had added after the
floorplan. The stock flow connects supplies only in its power grid step, so
every cell added later stays open. The count on P3 gives these lines:

::

    unconnected u_regs/fanout1639 VDD
    unconnected u_regs/fanout1639 VSS
    instance supply pins unconnected: 6298

2 Fix
=====

``flow/vct/repair.tcl`` now ends with ``global_connect``. P5 then left four
pins open:

::

    unconnected u_ring_tx/u_clock_forward/u_cell VDD
    unconnected u_ring_tx/u_clock_forward/u_cell VSS
    unconnected ring_tx_fwd_clk_match VDD
    unconnected ring_tx_fwd_clk_match VSS
    instance supply pins unconnected: 4

They belong to the inverter of the forwarded clock and its matching delay
cell (top-05), which are ``dont_touch``, and ``global_connect`` passes over
such cells. ``flow/vct/pdn.tcl`` releases every ``dont_touch`` cell around
``global_connect`` and marks it again afterwards. P6 has no open supply pin,
and ``check_placement`` is clean.

3 Figures
=========

The same count also gives the vias that join each block to the top's grid.
Those of a partition are TopVia2 between the top's TopMetal2 and the
partition's TopMetal1 pins, and those of an SRAM are stacked vias from its
Metal4 pins to TopMetal1. The runs compare as follows.

==============================  ======  ======  ======
Item                            P3      P5      P6
==============================  ======  ======  ======
open supply pins                6,298   4       0
vias per partition, each net    96      96      96
drop buffer vias, VDD and VSS   80, 80  80, 80  80, 80
rx buffer vias, VDD and VSS     40, 80  40, 80  40, 80
==============================  ======  ======  ======

4 Not checked
=============

The counting script is a side session and not part of the flow. The same
partition fault was found later by ``scripts/check_floorplan.tcl``
(part-08). The rx buffer has half as many VDD vias as VSS vias, and no IR
drop was computed to show whether that is enough. The count also lists 26
signal nets with a single pin. They are the 22 read data outputs of the rx
buffer that the ring word leaves unused (it takes 10 of the 32 bits) and the
four spare ``cfg_wdata`` inputs. Neither was changed.
