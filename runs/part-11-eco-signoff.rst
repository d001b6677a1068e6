==================================================
Run part-11: ECO on the Routed Database, Sign-off
==================================================

1 Runs
======

``make -f mk/flow.mk part-eco`` repairs the routed partition in two
sessions. ``flow/vct_part/extract.tcl`` extracts ``5_route.odb`` with the
platform's OpenRCX rules and writes a SPEF. ``flow/vct_part/eco.tcl`` loads
the same database, reads that SPEF, repairs setup, hold, slew and
capacitance, and reroutes the nets that it touched with the incremental
global route and the detailed router. ``make -f mk/flow.mk part-final``
then writes the final database and the GDS. E1 to E8 are the ECO runs of
this series, on the routes of part-10.

The sign-off runs SO1 to SO4 used the installed command on eight CPUs:

::

    signoff run signoff/vct_part.toml -j 8 --out build/signoff/vct_part

Their logs are ``build/signoff/vct_part-s1.log`` to ``vct_part-s4.log``.

2 ECO
=====

2.1 Extraction in the ECO session
---------------------------------

E1 extracted the routed database in the ECO session itself and then
repaired and routed. The detailed router rejected 28 wires:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(48.825, 122.43) end=(48.48, 124.32), layer Metal2 on net net465
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(849.12, 0.84) end=(848.64, 1.26), layer Metal4 on net rd_data[0]

Extraction rewrites the router's pin patches in the database, and the
rewritten patches are no longer orthogonal. Extraction now runs in a
session of its own (``extract.tcl``), which writes only the SPEF, and the
ECO session reads the SPEF onto an untouched database.

2.2 No repair_design in the ECO
-------------------------------

E2 kept the repair of the stock flow, ``repair_design`` followed by
``repair_timing`` with every move. A SPEF covers the routed wires but not
the nets that a new buffer makes, so the new nets had no parasitics and the
rebuffering of the long read command nets failed:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_ctrl/_1027_/Y
    [WARNING RSZ-0075] makeBufferedNet failed for driver banks\[2\].u_bank/_450_/Y

E2 inserted 52 hold buffers and rerouted 382 nets, and still missed setup
by 0.532 ns. E5, the ECO of SO2, showed a second fault of ``repair_design``
on the routed database. It counted the antenna diodes on the reset net
behind the synchronizer as fanout:

::

    u_reset_sync/_7_/Y                        8     11     -3 (VIOLATED)
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.

Six of those 11 loads are diodes. The buffer that split the net left the
reset 0.62 ns short of its recovery time in the flow's final report.
Sign-off's electrical check counts diodes as capacitance and not as
fanout.

``eco.tcl`` therefore runs no ``repair_design``. Setup is repaired by
sizing and pin swaps alone, with a margin of 0.55 ns against the SPEF, which
covers the extra capacitance of sign-off's slow corner. Hold is repaired
with a margin of 0.05 ns by buffers on short nets beside their loads. A
driver within about 12% of the slew limit (2.2 of 2.507 ns) or the
capacitance limit (0.26 of 0.30 pF) gets the next drive strength of its
function, and a hold delay cell over the limit drives its wire through a
``sg13g2_buf_4``. Every net whose pins were added, resized or moved loses
its wires and is routed again. E8, the ECO of SO3, reports:

::

    [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove
    [INFO RSZ-0094] Found 19 endpoints with setup violations.
    [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0161] fanout1532 sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0162] hold2005 sg13g2_dlygate4sd3_1 drives its net through sg13g2_buf_4
    [INFO FLW-0160] 147 nets rerouted

2.3 Other ECO runs
------------------

E3 repaired R2 with ``repair_design`` and then with sizing and pin swaps
only, and ended at +0.096 ns by its own reading.
E4 was the make chain's rebuild of the tree, the routing and the ECO after
the placement databases had been rewritten (part-10). It stopped in the
upsizing step of ``eco.tcl``, which had handed ``replace_cell`` more than
one cell:

::

    [ERROR STA-0116] lib_cell must be a single lib cell.

The step now passes the first match. E5 repeated E3 on E4's routing, with the upsizing step added.
E6 repaired R2 without ``repair_design``. E7 did the same on R3 with a
smaller setup margin than E8 (5 endpoints repaired against 19).

3 Sign-off runs
===============

3.1 SO1
-------

The bench of the partition is the top's testbench, and the top holds the
two-port SRAMs of the ring. SO1 could not build it:

::

    ERROR bench        0 of 1 items passed, 2 s
            error run: the bench does not build: %Error-MODMISSING: rtl/vct_sram_256x32_2clk.v:18:5: Cannot find file containing module: 'RM_IHPSG13_2P_256x32_c2_bm_bist' (a macro needs its [[macro]] entry, a pad its corners' extra_lib); see /var/cache/picotee-vct/build/signoff/vct_part/bench/build.log

Coverage and mutants failed in the same way. ``signoff/vct_part.toml`` now
has a ``[[macro]]`` entry for ``RM_IHPSG13_2P_256x32_c2_bm_bist``. The log
of SO1 ends after 11 s at the placement check, without a summary line, and
the run was not completed.

3.2 SO2
-------

SO2 checked the final database of E5. Five checks failed:

::

    FAIL  electrical   15 of 19 items passed, 64 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst _130_/A 2.746 ns (at most 2.507), banks[0].u_bank/_291_/Y 2.728 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout1514/X 323.4 fF (at most 300), hold1996/X 322.7 fF (at most 300)
    FAIL  slack        41 of 42 items passed, 71 s
            fail setup/func/slow_1p08V_125C: -0.2985 ns (at least 0), u_ctrl/issue_count[2]$_DFF_PN0_/Q to u_ctrl/fetch_sign[13]$_DFF_PN0_/D; 4 of 2279 endpoints miss, by 0.6447 ns in all
    FAIL  coverage     1 of 3 items passed, 93 s
            fail lines: 86.452 % (at least 90), 134 of 155 covered; not rtl/vct_part_ctrl.v:144, rtl/vct_part_ctrl.v:145, rtl/vct_part_ctrl.v:160, rtl/vct_part_ctrl.v:161 and 17 more; see /var/cache/picotee-vct/build/signoff/vct_part/coverage/uncovered.txt
    FAIL  clocks       8 of 10 items passed, 101 s
            fail slew/func/typ_1p20V_25C: 158.74 ps (at most 150), banks[2].u_bank/fetch$_DFF_PN0_/CLK; 2 of 981 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vct_part: run once with --record, and commit it
    SIGNOFF FAIL vct_part (not signed off): 24 passed; failed: coverage, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

DRC, LVS, IR drop, power, routing and antenna passed. The causes were the
following:

* Slack and electrical. The extraction rules of the kit are nominal only,
  and sign-off takes their capacitance times 1.12 at the slow corner. That
  cost the ``sg13g2_buf_1`` fanout chain of ``issue_count`` about 0.4 ns.
  It also put five pins over the slew limit and two drivers over the
  capacitance limit, one of them the hold buffer ``hold1996``.
  The fixes are the margins after global routing (part-10) and the sizing
  margin, upsizing and delay cell buffers of ``eco.tcl`` (section 2.2).
* Clocks. The fetch registers of ``banks[0]`` and ``banks[2]`` sit 280 um
  from their leaf buffer, and C20 gives such sinks a buffer of their own
  (part-09).
* Coverage. The partition's coverage was measured on the workload run
  alone. Commit f0ca726 takes it from every run of the testbench, and the
  bench check went from 4 items to 13.
* Record. ``runs/signoff.csv`` has no row for ``vct_part``.

3.3 SO3 and SO4
---------------

SO3 checked the final database of E8, after the tree of C20 and the route of
R3. Every check but ``record`` passed:

::

    PASS  slack        42 of 42 items passed, 25 s
    PASS  electrical   19 of 19 items passed, 25 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  clocks       10 of 10 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 94 s
    SIGNOFF FAIL vct_part (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults
    figures: bench_sync_cycles=504.38 bench_passthrough_clocks=5.2 synth_cells=4124 die_area_um2=6.5632e+05 core_area_um2=6.4259e+05 cell_area_um2=1.311e+05 wire_length_um=4.4768e+05 power_mw=7.6695 period_ns=7.0765 setup_slack_ns=0.11752 hold_slack_ns=0.058631 timed_endpoints=6142 exceptions=6 excepted_endpoints=8 max_delays_ns=7

SO4 repeated SO3 with the ``record`` item listed in ``signoff/pending``,
and the run is open on that item alone:

::

    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN vct_part (not signed off): 28 passed; open: record; not applicable: frozen, rebuilt, levels, goals, faults

4 Figures
=========

The ECO runs compare as follows. "Before" is the ECO session's reading of
the routed database with the SPEF, and "after" is its reading at the end,
still with the SPEF of the wires before the change.

=====  ========  ====================================  ===========  ===========  ========  =================
Run    Route     Repair                                Before (ns)  After (ns)   Rerouted  Result
=====  ========  ====================================  ===========  ===========  ========  =================
E1     R1        extraction in session, all moves      -0.591       \-           \-        DRT-1010
E2     R1        separate SPEF, all moves              -0.591       -0.532       382       0 violations
E3     R2        repair_design, sizing and swaps       -0.347       +0.096       35        0 violations
E4     rebuilt   tree, route and ECO                   -0.347       \-           \-        STA-0116
E5     E4        as E3, upsizing                       -0.347       +0.096       50        0 violations
E6     R2        sizing and swaps, upsizing            -0.347       +0.096       20        0 violations
E7     R3        as E6                                 -0.376       +0.407       71        0 violations
E8     R3        as E7 at 0.55 ns, delay cell buffers  -0.376       \-           147       0 violations
=====  ========  ====================================  ===========  ===========  ========  =================

The failing items of the sign-off runs compare as follows.

==============  ==================  ======================  ================  ================
Check           SO1                 SO2                     SO3               SO4
==============  ==================  ======================  ================  ================
database        \-                  E5                      E8                E8
bench           ERROR, no build     PASS, 4 items           PASS, 13 items    PASS, 13 items
coverage        ERROR, no build     FAIL, lines 86.452%,    PASS              PASS
                                    branches 78.947%
mutants         ERROR, no build     PASS                    PASS              PASS
slack           not run             FAIL, -0.2985 ns,       PASS, +0.1175 ns  PASS, +0.1175 ns
                                    4 endpoints             setup
electrical      not run             FAIL, 5 slew and        PASS              PASS
                                    2 capacitance pins
clocks          not run             FAIL, 158.74 ps,        PASS              PASS
                                    2 of 981 pins
record          not run             ERROR, no row           ERROR, no row     OPEN
hold (ns)       \-                  +0.0440                 +0.0586           +0.0586
area (um2)      \-                  128,770                 131,100           131,100
result          no summary          FAIL, 24 passed         FAIL, 28 passed   OPEN, 28 passed
==============  ==================  ======================  ================  ================

The final database holds 6,841 cells, 131,101 um2 of standard cells and
48.6% of the placeable area by the flow's count, with 447,680 um of wire and
7.67 mW by sign-off's figures.

5 Failed and not checked
========================

The recording run (SO5) wrote the partition's 15 figures to
``runs/signoff.csv``. The next whole run (SO6), on the same database, closed
``record`` as well::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vct_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The partition is therefore signed off at its own level, against its own
port budgets. The top reads it through views written from its placed
database, not from this final one, so the top's timing does not rest on
these figures yet. Sign-off did not check density, and neither fill nor
the density rules are configured. The stricter antenna rule deck for
partition inputs was not run.

A separate timing session on the final database with the flow's SDC
reports a fanout of 12 on ``u_ctrl/_0797_/Y`` against a limit of 8. Four of
those loads are antenna diodes (``ANTENNA_19`` to ``ANTENNA_22``), and
sign-off's electrical check, which counts them as capacitance, passed. The
recovery slack of -0.62 ns after E5 comes from the flow's final report of
that database, which was overwritten by later runs. The "after" figures of
the ECO runs don't include the wires of the change, and only the sign-off
runs read the rerouted database. The runs were made on the working tree from
which 00bf37a was committed.
