# Picotee-VCT

Picotee-VCT is the sign-error vectoring coefficient tracker of a VDSL2 17a
vectoring chip, in IHP SG13G2 at 141.312 MHz. Four partitions correlate the
error signs of the chip's 16 victim lines with the Walsh pilot signs of all
64 lines of the vectoring group, each in four 256x64 SRAMs. After every pilot
sequence the top level exchanges the partial gradients with the three other
chips over a one-way ring, scales the gradients of its own columns by the
step size and writes them to the precoder. The design, its ports and its
registers are specified in `doc/spec.rst` and `doc/interface.rst`.

![Finished top level: four partitions along the north edge, the two ring SRAMs at the foot of the south strip, the logic in the strip and the east region](doc/images/vct_final.png)

## Status

Release 1.3 is release 1.2 with one functional change made in the metal
and via layers alone, as a chip team makes it once the base masks are
ordered (record `runs/eco-13.rst`). `STATUS` bit 14,
`exchange_timeout_seen`, keeps a timeout that a late token cleared between
two reads of the host (interface, section 6.3). The frozen `rtl/`, `tb/`,
`tests/cases/` and model stay as they are, so `make` still builds release
1.2. The RTL, model and bench changes are patches in `eco/patches/` that
make applies to a copy, and the change is a scripted stage (`make
eco-layout`) on release 1.2's final top database. It takes seven spares of
the `regs` group, moves, adds, removes and resizes no cell, and changes
Metal1 to Metal5 and Via1 to Via4 only. The partition stays release 1.2's.

Release 1.3 is signed off on its layout TE11 (record `runs/eco-13.rst`):
SE2 passed every check but the record, whose rows were then written from
it, and the release run SE3 at commit `c5c0c6b` gave SIGNOFF PASS with
34 checks and its three planted faults. The frozen check of SE2 and SE3
found no change of ports, placement, base layers, pins, pin order or
outline against release 1.2's final database, and the goals hold: no cell
added, removed, moved or resized and 39 nets rerouted against the plan's
52. Run M7, `make signoff` from a clean checkout of `c5c0c6b` with an
empty build folder, built release 1.2 byte for byte as M6 did, signed off
both its levels (SO32, SO33), built the change byte for byte as TE11 and
signed it off (SE4): SIGNOFF PASS on all three configurations with every
own check of both releases passing, in 120 minutes (exit 0). Release 1.2's
own configuration with its new planted strict-antenna fault passed its
release run SO31 (33 checks, 12 of 12 faults). The figures below come from
SE2 and SE3 at `c5c0c6b` and from the own checks on TE11, which M7
repeated, except where a row names a partition run, which is release 1.2's
and unchanged. The records, README and the abstract check's rule changed
after `c5c0c6b` (commits `537eecc` and later), and no built file with them.

RTL freeze: the RTL is frozen at commit `17dc7a6`, the last one that changed
`rtl/`. Release 1.3's RTL is release 1.2's with `eco/patches/rtl.patch`
applied, and the bench and its cases in the repository equal the locked
ones (`signoff lock`).

The table below compares the targets of the requirements and of the
releases with what has been measured on release 1.3. "Flat" figures come
from `make flat-timing` on the change's layout, which reads both levels'
final netlists and extracted SPEF into one session, one corner and mode at
a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells added, removed, moved, resized by the change | 0 (release 1.3) | 0, 0, 0, 0 | top SE2 |
| Nets rerouted by the change | 52 (plan of release 1.3) | 39 by the command's count; 25 by shape (`eco/rerouted.py`) | top SE2, TE11 |
| Masks changed by the change | metal and via only | Metal1 to Metal5, Via1 to Via4; no other layer | `make eco-mask-diff`, TE11 |
| Top clock network power, typical corner, workload | 14.0 mW (release 1.2) | 12.57 mW (release 1.2: 12.56 mW) | top SE2 |
| Block power, typical corner, workload | 63.5 mW (release 1.2) | 55.74 mW (release 1.2: 55.72 mW) | top SE2 |
| Partition clock network power | - | 2.04 mW | partition SO26 |
| Partition die area | 636,000 um2 | 635,809 um2 (904.32 x 703.08 um) | partition SO26 |
| Top die area | 3,750,000 um2 | 3,717,277 um2 (3,871.68 x 960.12 um, 4.03:1) | top SE2 |
| Utilization before the tree, partition | 53% | 53.2% placed (123,241 um2 final with tree and spares) | `make ci-floorplan` on PW3's placement, SO26 |
| Utilization before the tree, top | 50% | 48.4% (453,800 um2 final) | `make top-floorplan-check`, TE11 |
| Plain channels (no rows or blocked), top | 40 um | 20.16 um between partitions (their halos); 3.78 um elsewhere | `make top-floorplan-check`, TE11 |
| core_clk setup, partition, slow corner | 0 ns slack | +0.273 ns, extracted, 5% OCV | partition SO26 |
| core_clk hold, partition, fast corner | 0 ns slack | +0.080 ns | partition SO26 |
| setup / hold, top (partition as its view) | 0 ns slack | +0.019 / +0.059 ns | top SE2 |
| setup / hold, flat, slow corner | 0 ns slack | +0.026 / +0.069 ns | `make flat-timing`, TE11 |
| setup / hold, flat, fast corner | 0 ns slack | +0.073 / +0.058 ns | `make flat-timing`, TE11 |
| New register's paths, worst setup / hold | 0 ns slack | +1.327 ns (read data bit 14, slow) / +0.265 ns (read data bit 14, fast); shift into it +0.358 ns hold | `make eco-paths`, TE11 |
| Core clock skew, flat | 0.7 ns | 0.544 ns slow, 0.376 ns fast | `make flat-timing`, TE11 |
| Insertion delay, flat | 5.1 ns | 3.768 to 4.312 ns slow, 1.648 to 2.024 ns fast | `make flat-timing`, TE11 |
| Clock pin slew, typical corner | 150 ps | 138.61 ps | top SE2 |
| Receive lane skew | 0.25 ns | +0.031 to +0.173 ns slow, +0.011 to +0.061 ns fast | `make flat-timing`, TE11 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.147 to -0.033 ns slow, -0.060 to -0.018 ns fast | `make flat-timing`, TE11 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.056 ns slow, 0.027 ns fast | `make flat-timing`, TE11 |
| Antenna ratio, kit's stricter deck | 200 | 0 markers at either level | `make strict-antenna`, PW3 and TE11 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload`, patched copy |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep`, patched copy |
| Static IR drop, per level | 1.5% each | partition 0.14%; top 0.15% | SO26, SE2 |
| Static IR drop, levels added | 3% | 0.291% on VSS, the worse rail | `make ir-sum` on SO26 and SE2 |
| DC current against the LEF | ratio 1 | 0.581 partition, 0.691 top | `make em-part` on SO26, `make em-top` on SE2 |
| TopMetal2 spacing (TM2.bR) | 5 um | 35.36 um closest, 20 pairs | `make tm2-spacing`, TE11 |
| Scan shift | every register | 981 in the partition; 3,924 + 3,312 + 30 + 239 + 84 at the top; unused spares left off | `make scan-flush-part`, `make scan-flush-top`, TE11 |
| RTL line / branch coverage | 90% | 99.44% / 99.01% (patched bench on the patched RTL) | top SE2 |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 (patched RTL) | top SE2 |

Closed: specification and interface, review tables (with the reviews of
release 1.2's clock plan and release 1.3's change), ring protocol models,
reference model, RTL of every unit (frozen), the self-checking bench
(locked) and its patched copy for release 1.3, the four-state check,
constraints for both modes and levels, both levels from synthesis to GDS
with their sign-off, release 1.3's metal-only change as a scripted stage
with its own sign-off configuration, `make signoff` end to end from a clean
checkout, the hand-off sets of releases 1.2 and 1.3 with their committed
views, the abstract check against flat timing, a planted fault for each of
the project's own checks (for the strict antenna deck on the top's GDS
only), and the clock power goals of release 1.2.

Open or not checked, each with its cause in `runs/` or the integration
notes:
- the idle register banks of the analysis (625 top registers, 3.49 mW on
  release 1.1) stay ungated, because the RTL is frozen (specification,
  section 3.3);
- a chip whose master bit is taken while its core runs keeps
  `exchange_timeout` and `exchange_timeout_seen` set until its next core
  reset, as bit 2 did in release 1.2, so the interface asks for a core
  reset then (design review, row E3);
- the new run `exchange_timeout_seen` does not tell a flag that a clear
  beats in the cycle of an event from one that the event beats, because
  the ports cannot place a clear in the last cycle of a timeout; no drawn
  mutant falls in the new logic, and seven changes made by hand to the
  patched RTL were caught but that one;
- the locked bench of release 1.2 passes a run whose case files are
  missing; the patched copy fails such a run;
- the unused spares are on no scan chain and are not tested;
- the partition's own input diodes stand up to 105 um from their gates, so
  its LEF claims no diffusion for them and the top protects each partition
  input itself;
- the four-state check of release 1.3 runs on the patched RTL, as release
  1.2's did on its RTL, and not on a netlist;
- the sign-off command counts 39 nets rerouted by the change, where the
  project's comparison of shapes finds 25; the others are clock nets whose
  written DEF differs only in `TAPER` marks (record `runs/eco-13.rst`,
  section 4);
- the tree step balances on placement parasitics, so the ECO aligns the
  core clock, the drop buffer's core clock pin and the receive lanes on the
  extracted arrivals;
- the mutant survivors, which no port sequence can show (specification,
  section 9.3);
- the sign-off DRC treats each partition as a black box at the top, and
  its cut-down layout holds M4.d markers at the partitions' pin accesses
  that the flow's GDS does not have (`make edge-area`);
- density was not checked by the command (the block is delivered unfilled);
- the platform's extraction rules hold one nominal model, so the corner
  SPEF of the hand-off scale its capacitance as the sign-off command does.

## Release 1.3

Release 1.3 adds the sticky flag `exchange_timeout_seen` to the routed top
of release 1.2 in the metal and via layers. The plan (specification,
section 6.4) derived the netlist change and its routing before the runs,
and one review of it (design review, section 7, rows E1 to E5) moved the
new register's scan link to its own clock leaf before the first routed
run. The change is made as follows:

- `eco/patches/` holds the RTL patch (one register beside
  `stale_token_sticky` and one more bit of `status_value`), the reference
  model's patch and the bench's: a new run `exchange_timeout_seen` and a
  `+cases=` plusarg, so that the patched bench reads the patched cases. `make
  eco-source` applies them to a copy in `build/eco/src`, and `make
  eco-synth` resynthesizes the patched RTL with the top's flow settings;
- `eco/query.py` finds the nets that the new logic joins in release 1.2's
  database by their function, computed from the cells' Liberty functions
  back to register outputs, and keeps every loaded net within the fanout
  limit of 8;
- `eco/eco.tcl` connects seven spares of the `regs` group (a NOR, both
  inverters, the multiplexer, both NANDs and a register) and routes the 15
  nets whose pins changed. The clock tree's non-default rules take the
  kit's spacing while the router runs, and antennas would be repaired by
  jumpers alone;
- `eco/restore_wires.py` gives every net whose shapes the router left as
  they were its release 1.2 wire again, and `eco/rerouted.py` and
  `scripts/gds_mask_diff.py` list the nets and masks that changed.

![Release 1.3's new wires between x = 840 and 1,880 um, y = 30 and 190 um of the top, one colour a metal layer over the release's wiring in grey (`make eco-picture`)](doc/images/vct_eco_change.png)

The new register is clocked by `clknet_leaf_0_core_clk_regs`, reset by the
core reset tree and stitched into chain 1 between `u_xchg/units[10]` and
`u_xchg/units[9]`, which now holds 3,312 registers. The change reroutes 25
nets (15 with new pins, the seven emptied tie nets and three neighbours)
with 2,650 um of new wire, and changes the masks Metal1 to Metal5 and
Via1 to Via4. TopVia1 to TopMetal2 and every base layer are unchanged.

The runs of release 1.3 are listed below (record `runs/eco-13.rst`).

| Level | Run | Verdict | Checks | Planted faults caught |
|---|---|---|---|---|
| `vct` | SE1 on TE7 at `6b63585`, `signoff run signoff/vct_eco.toml` | SIGNOFF FAIL | 30 passed; failed: rebuilt, goals (7 ties counted removed, 162 nets rerouted), record | - |
| `vct` | SE2 on TE11 at `c5c0c6b` | SIGNOFF FAIL | 32 passed; failed: record (rows of release 1.1's configuration of the same name) | - |
| `vct` | SE3 on TE11 at `c5c0c6b`, with `--release` | SIGNOFF PASS | 34 passed | 3 of 3 (patched bench on release 1.2's netlist, strict antenna, mask comparison) |
| `vct` | SO30 on TW9 at `c5c0c6b`, `signoff/vct.toml` with `--release` | SIGNOFF FAIL | 32 passed; failed: faults (the abstract check's planted view was written again by make) | 11 of 12 |
| `vct` | SO31 on TW9 at `c5c0c6b`, hand-off written again, with `--release` | SIGNOFF PASS | 33 passed; N/A: frozen | 12 of 12 (with the strict antenna deck) |
| `vct_part` | SO32 in M7, `make signoff` at `c5c0c6b` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO33 in M7, release 1.2 | SIGNOFF PASS | 32 passed; N/A: frozen, faults | - |
| `vct` | SE4 in M7, release 1.3 | SIGNOFF PASS | 33 passed; N/A: faults | - |

To rebuild release 1.3, check out its commit into a folder with an empty
`build/` and run `make signoff`, which builds release 1.2 and then its
change, then

    signoff run signoff/vct_eco.toml --release --out build/release/vct_eco

Release 1.2 is built by the same `make signoff` and its configurations
are unchanged. The first part of `make signoff` (up to the top's own
checks) is release 1.2's, and its hand-off views stand in
`handoff/release-1.2/`.

## Release 1.2

Release 1.2 recovers the clock power of the top. The analysis of release
1.1 (record `runs/power-12.rst`, section 1) found the cause in the tree
builder's cells, at both levels: 1,153 of the top's 1,312 clock cells and
368 of a partition's 423 were `sg13g2_buf_16`, each with four times the
internal power of a `sg13g2_buf_4` and 17 fF at its input. The plan was
reviewed before its runs (design review, section 6), and the flow changed
as follows:

- the tree builder takes `sg13g2_buf_8` for its root and segments and
  `sg13g2_buf_4` for its sink clusters, and the clock step then sizes
  every leaf by its load (`flow/common/clock_size.tcl`);
- each group of registers, free or behind a clock gate, is delayed at its
  root to the latest group's mean arrival, at both levels
  (`balance_gated_branches` in `flow/common/clocks.tcl`);
- the partition taps its SRAM clocks 0.05 to 0.35 ns ahead of its earliest
  free register as built;
- the top's ECO delays the drop buffer's core clock pin into the flat skew
  window, buffers registers at the far ends of long clock leaves, and drives
  long SRAM outputs through `sg13g2_buf_4`;
- Metal5 keeps 0.10 of its tracks in reserve at the top instead of 0.15;
- the spare cells of release 1.1, with the same groups, mix and names, are
  placed by the flow after global placement;
- `vct_part.lef` and the hand-off `vct.lef` carry the antenna figures of
  each pin from the routed database (`scripts/lef_antenna.tcl`), and the
  top's router sees the partitions' and SRAMs' input gates before its first
  global route, with half their gate area;
- after hold repair, every input of the top without a diode gets one
  beside each gate that its pin drives, and the router repairs antennas a
  second time with a 20% margin.

The idle register banks that the analysis found (625 registers, 3.49 mW)
stay ungated, since the RTL is frozen and the cell change met both goals.

The runs of release 1.2 are listed below (record `runs/power-12.rst`).

| Level | Run | Verdict | Checks | Planted faults caught |
|---|---|---|---|---|
| `vct_part` | SO26 on PW3, `signoff run signoff/vct_part.toml` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct_part` | SO27 on PW3 at `8e219cf`, with `--release` | SIGNOFF PASS | 31 passed; N/A: frozen, rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct_part` | SO28 in M5, `make signoff` at `8e219cf` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO19 on TW9 at `8e219cf`, with `--release` | SIGNOFF FAIL | 32 passed; failed: record (rows of TW6) | 11 of 11 |
| `vct` | SO20 on TW9 at `9eb530b`, with `--release` | SIGNOFF PASS | 33 passed; N/A: frozen | 11 of 11 (IR sum, TM2.bR, channels, plain channels, EM, scan flush, flat timing three ways, abstract, edge areas) |
| `vct_part` | SO29 in M6, `make signoff` at `9eb530b` | SIGNOFF PASS | 30 passed; not applicable: frozen, rebuilt, levels, faults | - |
| `vct` | SO21 in M6, `make signoff` at `9eb530b` | SIGNOFF PASS | 32 passed; not applicable: frozen, faults | - |

Power and the clock networks before and after, at the typical corner on
the workload, from the sign-off runs SO16 and SO23 of release 1.1 and
SO20 and SO26 of release 1.2:

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Block power | 69.85 mW | 55.72 mW |
| Top clock network | 20.33 mW, 1,312 cells (1,153 `buf_16`) | 12.56 mW, 1,378 cells (28 `buf_16`, 762 `buf_8`, 371 `buf_4`) |
| Partition power | 7.75 mW | 6.18 mW |
| Partition clock network | 3.61 mW, 423 cells (368 `buf_16`) | 2.04 mW, 438 cells (4 `buf_16`, 172 `buf_8`, 207 `buf_4`) |

The worst slack of each clock is listed in the record, section 4. The
thinnest margins moved as follows: the top's core clock setup from +0.051
to +0.056 ns (the drop buffer's read path, whose SRAM clock now
comes later), and the transmit bits' setup against the forwarded clock
from +0.046 to +0.019 ns.

To rebuild release 1.2 as it was released, check out commit `5e6b60d`
into a folder with an empty `build/` and run `make signoff`, then

    signoff run signoff/vct_part.toml --release --out build/release/vct_part
    signoff run signoff/vct.toml --release --out build/release/vct


## Release 1.1

Release 1.1 is release 1.0's layouts with one ECO on each level: antenna
diodes on eight inputs of hardened blocks, spare cells at both levels, and
the stricter antenna deck as an own check (record `runs/eco-11.rst`). It
was signed off by `signoff/vct_part_eco.toml` and `signoff/vct_eco.toml`,
whole in run M4 and with `--release` in SO21 and SO14. To rebuild it,
check out commit `290709f` into a folder with an empty `build/` and run
`make signoff` (88 minutes on fifteen cores), then

    signoff run signoff/vct_part_eco.toml --release --out build/release/vct_part_eco
    signoff run signoff/vct_eco.toml --release --out build/release/vct_eco

## Release 1.0

Release 1.0 is the design of commit `8be125f`, built by `make signoff`
from a clean checkout in run M2 and signed off with `--release` in SO14
(partition) and SO9 (top) (record `runs/release-10.rst`). To rebuild it,
check out commit `64c3579` into a folder with an empty `build/` and run
`make signoff` (90 minutes on fifteen cores), then

    signoff run signoff/vct_part.toml --release --out build/release/vct_part
    signoff run signoff/vct.toml --release --out build/release/vct

The hand-off of each release is written by `make handoff` into
`build/handoff/`: GDS of both levels with the partitions merged into the
top's, timing and LVS netlists, SPEF (the platform's one nominal
extraction, and slow and fast copies with every capacitance times 1.12
and 0.88, as the sign-off command times those corners), the constraints of
both modes with the reason of every exception, the top's Liberty at three
corners and its LEF with the partition's own views beside them, the flat
timing reports with the lane tables, and a manifest with sizes and SHA-256
sums. The small views are committed in `handoff/`, and the top's sign-off
compares them with the rebuilt ones (`rebuilt`). The integration notes for
the chip's top owner are `doc/integration.rst`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `make model` also needs rumur (Debian package),
`make ir-sum` Tcl's tcllib (its json package), the TopMetal2, edge and
mask checks the Python in `$PYTHON_EXE`, which has KLayout's module, and
release 1.3's stage `patch` and OpenROAD's Python (`openroad -python`).

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vct.toml --only lock,design,bench,coverage,mutants`,
the patched copy of release 1.3 with `signoff run signoff/vct_eco.toml --only
lock,design,bench`, the four-state check, the partition flow through global
placement, the top's synthesis on the partition's views, `signoff run
--early` on both levels and the floorplan check. It took about five minutes
on seven cores in a fresh clone of `537eecc` with an empty home folder.

## Build

| Target | Result |
|---|---|
| `make bench` | vectors from the reference model, then every bench run |
| `make xcheck` | four-state run in Icarus |
| `make model` | both Murphi models (outside CI, about a minute) |
| `make part-place` | partition through global placement |
| `make part-views` | partition abstract with the antenna figures of its pins, and one Liberty view per corner |
| `make top-place` | top through global placement |
| `make part-final` | partition through the tree, routing, ECO and GDS |
| `make top-place`, `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | top stages, each from the database of the one before |
| `make scan-flush-part`, `make em-part` | scan flush and DC current checks of the partition |
| `make flat-timing`, `make scan-flush-top`, `make em-top`, `make ir-sum`, `make tm2-spacing`, `make edge-area`, `make top-floorplan-check` | the project's own checks of the top |
| `make handoff` | GDS, netlists, SPEF, SDC, LEF and Liberty of both levels, the lane tables and a manifest, in `build/handoff` |
| `make handoff-views` | copies the small hand-off views into `handoff/`, which the sign-off compares |
| `make abstract-check`, `make abstract-check-selftest` | the top's Liberty abstract against flat timing, and its self-test on a damaged view |
| `make clock-power` | clock network power, tree shape and gating of both levels from the sign-off runs' power inputs, and the worst slack of each clock, into `build/checks/clock_power` |
| `make strict-antenna` | the kit's stricter antenna deck on both levels' GDS, generated into `build/checks/antenna` |
| `make eco-source`, `make eco-synth` | release 1.3's patched copy of the RTL, model, bench and cases in `build/eco/src`, and its synthesis |
| `make eco-layout` | release 1.3's change on release 1.2's final top database, to GDS, with the list of changed nets in `build/eco/rerouted.txt` |
| `make eco-handoff`, `make eco-handoff-views` | the hand-off of release 1.3 in `build/handoff_eco`, and its small views into `handoff/` |
| `make eco-own-checks`, `make eco-mask-diff`, `make eco-bench-gate`, `make eco-paths` | the own checks on the change's layout, the masks that changed, the patched bench at gate level and the new register's paths |
| `make eco-signoff` | `signoff run signoff/vct_eco.toml` |
| `make eco-picture` | picture of the change's new wires |
| `make signoff` | both levels from a clean build to GDS, the sign-off command on both configurations, the hand-off and every own check, then release 1.3's change with its hand-off, sign-off and own checks (outside CI; 120 minutes in M7 on the fifteen cores) |
| `make pictures` | layout pictures of the levels |

Results go to `build/`, which is not part of the repository.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/cases/` | bench and the vectors that `model/vct_model.py` generates |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC of each level, func and shift |
| `flow/` | flow scripts by level, shared procedures in `flow/common/` |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `handoff/` | committed hand-off views of the top and their manifest, release 1.3's in `vct/` and release 1.2's in `release-1.2/` |
| `eco/` | release 1.3's patches, query, edit, restore and comparison scripts |
| `tests/faults/` | planted faults of the project's own checks |
| `runs/` | table of runs and their records |
