======================================
Run part-10: Global and Detailed Route
======================================

1 Runs
======

R1, R2 and R3 routed the trees of C18, C19 and C20 (part-09) with
``make -f mk/flow.mk part-route`` on eight threads.
``flow/vct_part/route.tcl`` runs as ``PRE_GLOBAL_ROUTE_TCL``. It sets the
routing layers and their capacity, the margins of the repair that follows
global routing, and a diode on every input. Timing after global routing is
the flow's own, with global route parasitics. After detailed routing, the
database was extracted with the platform's OpenRCX rules in a session of its
own, and the ECO session read that SPEF before making any change (part-11).

2 Capacity and detailed routing
===============================

Signals route on Metal2 to Metal5. Metal2 and Metal3 carry the pin access of
the dense rows, so global routing is given only part of their capacity
(adjustment 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5).
The free share shortens the detailed router's run. R1's global route ended
without overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal2           24339         12961           53.25%             0 /  0 /  0
    Metal3           41635         18131           43.55%             0 /  0 /  0
    Metal4           58998         14969           25.37%             0 /  0 /  0
    Metal5           68785         14265           20.74%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total           193757         60326           31.13%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 566308 um

The detailed router reached zero violations in every run, and the antenna
check after it was clean:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Elapsed time: 5:17.19[h:]min:sec. CPU time: user 1625.73 sys 7.53 (514%). Peak memory: 1826256KB.

3 Input diodes
==============

The top sees the partition through an abstract that carries no antenna
figures, so the top's router can't protect the gates behind the
partition's input pins. ``route.tcl`` places an ``sg13g2_antennanp`` diode
beside the first load of every signal input before global routing:

::

    [INFO FLW-0150] 60 input diodes

Global routing's own antenna repair then found 28 violations in R2 and
cleared them in three rounds (28, 22, 0).

4 Repair margins
================

R1 repaired after global routing with a hold margin of 0.05 ns and no slew,
capacitance or setup margin, and it read +0.013 ns there. Extracted after detailed routing, the same database missed
by 0.591 ns with a TNS of -6.33 ns and a hold slack of -0.085 ns. The long
read command nets from ``u_ctrl`` (x 780 um) to the banks (x 400 um, in both
bands) came out with about 1.5 times the slew that global routing had
estimated:

::

    eco before
    worst slack max -0.591
    worst slack min -0.085
    tns max -6.326
    max slew

    Pin                                    Limit    Slew   Slack
    ------------------------------------------------------------
    banks[2].u_bank/_450_/A_N               2.51    4.39   -1.88 (VIOLATED)
    banks[2].u_bank/fetch$_DFF_PN0_/D       2.51    4.39   -1.88 (VIOLATED)
    u_ctrl/_1027_/Y                         2.51    4.38   -1.87 (VIOLATED)

C19 and R2 therefore repaired hold with a margin of 0.12 ns instead of 0.05 ns
(``HOLD_SLACK_MARGIN`` in ``flow/vct_part/config.mk``) at the tree and
after global routing, and the repair after global routing used a slew
margin of 40% and a capacitance margin of 20%. Extracted, R2 still missed
setup by 0.347 ns at one endpoint (``u_ctrl/fetch_sign[13]``), while hold
came to +0.051 ns.

The first whole sign-off run then showed that sign-off's slow corner
carries 12% more capacitance than the nominal extraction, and that its slew
and capacitance checks failed on 7 pins (part-11):

::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

That capacitance cost the ``sg13g2_buf_1`` fanout chain of ``issue_count``
about 0.4 ns. R3 raised the margins after global routing to 45% on slew,
35% on capacitance and 0.3 ns on setup. They are set in ``route.tcl``, so
the repair during placement keeps its own settings. The repair of R3
found more to do than that of R2:

::

    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0036] Found 5 capacitance violations.
    [INFO RSZ-0038] Inserted 19 buffers in 19 nets.
    [INFO RSZ-0094] Found 108 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 144 hold buffers.

Global routing then read +0.220 ns. The extracted slack of R3 was -0.376 ns
with a TNS of -0.47 ns, no better than R2. The margins alone did not close
the routed database, and the ECO on it closed setup, slew and capacitance
for sign-off (part-11).

5 Figures
=========

The three routes compare as follows. Setup and TNS are at the slow corner.

==================================  ===============  ===============  ===============
Item                                R1               R2               R3
==================================  ===============  ===============  ===============
tree                                C18              C19              C20
hold margin, tree and route (ns)    0.05             0.12             0.12
slew and capacitance margin         none             40%, 20%         45%, 35%
setup margin (ns)                   0                0                0.3
overflow                            0                0                0
wirelength (um)                     566,308          579,009          579,009
WNS at global route (ns)            +0.013           +0.063           +0.220
hold at global route (ns)           -0.011           \-               +0.087
WNS extracted (ns)                  -0.591           -0.347           -0.376
TNS extracted (ns)                  -6.33            -0.35            -0.47
hold extracted (ns)                 -0.085           +0.051           +0.062
detailed route violations           0                0                0
detailed route time (min:s)         5:17             6:09             3:43
area (um2 standard cells)           \-               128,701          131,001
==================================  ===============  ===============  ===============

6 Failed and not checked
========================

Every route in this series failed setup once extracted, and the ECO of
part-11 closed it. The extraction uses the platform's nominal rules only.
The stricter antenna rule deck for partition inputs was not run, although
every input carries a diode. Density fill and the density rules are not
configured. The area of R1 was not recorded.

During this series, ``3_place.odb`` and the floorplan databases of the
build folder were rewritten by another placement run, and the make chain
rebuilt the tree and the routing on them (E4 in part-11). The slack before
the ECO was the same as in R2 (-0.347 ns on the same path), so the
placement is taken as unchanged. The runs were made on the working tree
from which 00bf37a was committed.
