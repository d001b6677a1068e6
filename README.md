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

Release 1.4 is the top's next base-layer revision (record
`runs/release-14.rst`). `STATUS` bit 14, `exchange_timeout_seen`, which
release 1.3 added in the metal layers, is now in the RTL, and 47 clock
gates written in the RTL serve the register banks that release 1.2's
power analysis found idle (specification, section 3.5). The top is rebuilt
from synthesis on release 1.2's floorplan, outline, pins, power grid and
spare plan. The partition keeps release 1.2's database, which its flow
rebuilds byte for byte, and its sign-off is run again on the new sources.

Release 1.4's layouts are TG3 (top) and release 1.2's PW3 (partition). Run
M9, `make signoff` in a clean clone of `b978e0f` with an empty build
folder, rebuilt both byte for byte (the top's final DEF, netlist and
hand-off views equal TG3's) in 78 minutes, and gave SIGNOFF PASS on both
levels: SO44 for the partition (30 checks) and SO45 for the top (32
checks, DRC and LVS among them). Every own check passed in M9 but one, so
M9 ended with exit 2: the top's placed utilization is 46.8% against 50%
+/- 2, with release 1.2's outline kept, and it stays open (`tb/pending`).
The clock rule check now reads the router's taper marks from the database
and passes at both levels, and a second four-state check sees all 150
clock gates open with no unknown enable or clock. The power goals hold:
43.47 mW for the block against 53.5 mW, and 8.57 mW for the top's clock
network against 14.0 mW. The release runs at `50f536c`, on M9's build,
caught every planted fault: SO46 for the partition (SIGNOFF PASS, 31
checks, 2 of 2) and SO47 for the top (SIGNOFF PASS, 33 checks, 13 of 13).
The figures below come from SO37, SO38 and the own checks on TG3 at
`6a22eaa`, which M9 repeated, and from `make clock-ndr` at `841a5d1`.

RTL: the bench and its cases in the repository equal the locked ones
(`signoff lock`), and the bench is release 1.3's patched bench, which the
gated RTL and netlists pass unchanged. The RTL last changed at commit
`771122d`.

The table below compares the targets of the requirements and of the
releases with what has been measured on release 1.4. "Flat" figures come
from `make flat-timing`, which reads both levels' final netlists and
extracted SPEF into one session, one corner and mode at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Block power, typical corner, workload | 53.5 mW (release 1.4) | 43.47 mW (release 1.3: 55.74 mW) | top SO38 |
| Top clock network power, typical corner, workload | 14.0 mW | 8.57 mW (release 1.3: 12.57 mW) | top SO38 |
| Registers clocked every cycle but idle on the workload | - | 133, 0.70 mW (release 1.2: 625, 3.46 mW) | `make clock-power` on SO38 |
| Partition clock network power | - | 2.04 mW | partition SO37 |
| Partition die area | 636,000 um2 | 635,809 um2 (904.32 x 703.08 um) | partition SO37 |
| Top die area | 3,750,000 um2 | 3,717,277 um2 (3,871.68 x 960.12 um, 4.03:1) | top SO38 |
| Utilization before the tree, partition | 53% | 53.2% placed | `make ci-floorplan` |
| Utilization before the tree, top | 50% | 46.8% placed, open (outline kept from release 1.2) | `make top-floorplan-check`, TG3 |
| Plain channels (no rows or blocked), top | 40 um | 20.16 um between partitions (their halos); 3.78 um elsewhere | `make top-floorplan-check`, TG3 |
| core_clk setup, partition, slow corner | 0 ns slack | +0.273 ns, extracted, 5% OCV | partition SO37 |
| core_clk hold, partition, fast corner | 0 ns slack | +0.080 ns | partition SO37 |
| setup / hold, top (partition as its view) | 0 ns slack | +0.003 / +0.051 ns | top SO38 |
| Thinnest setup paths, top | 0 ns slack | +0.003 ns `request_address` to `core_rdata` (7 ns crossing bound); transmit bits +0.037 ns (release 1.3: +0.019 ns) | top SO38 |
| setup / hold, flat, slow corner | 0 ns slack | +0.042 / +0.123 ns | `make flat-timing`, TG3 |
| setup / hold, flat, fast corner | 0 ns slack | +0.077 / +0.035 ns | `make flat-timing`, TG3 |
| Core clock skew, flat | 0.7 ns | 0.622 ns slow, 0.366 ns fast | `make flat-timing`, TG3 |
| Insertion delay, flat | 5.1 ns | 3.997 to 4.619 ns slow, 1.764 to 2.130 ns fast | `make flat-timing`, TG3 |
| Clock pin slew, typical corner | 150 ps | 139.05 ps | top SO38 |
| Receive lane skew | 0.25 ns | +0.089 to +0.177 ns slow, +0.035 to +0.064 ns fast | `make flat-timing`, TG3 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.112 to -0.083 ns slow, -0.050 to -0.038 ns fast | `make flat-timing`, TG3 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.045 ns slow, 0.023 ns fast | `make flat-timing`, TG3 |
| Antenna ratio, kit's stricter deck | 200 | 0 markers at either level | `make strict-antenna`, TG3 |
| Clock nets' non-default spacing, router's own check | 0 markers on shapes drawn with the rule | partition 0 (133 on tapered shapes or cell pins); top 0 (647) | `make clock-ndr` at `841a5d1`, TG3 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload`, SO38 |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep`, SO38 |
| Static IR drop, per level | 1.5% each | partition 0.14%; top 0.12% | SO37, SO38 |
| Static IR drop, levels added | 3% | 0.255% on VSS, the worse rail% | `make ir-sum` on SO37 and SO38 |
| DC current against the LEF | ratio 1 | 0.581 partition, 0.329 top | `make em-part`, `make em-top` on SO37 and SO38 |
| TopMetal2 spacing (TM2.bR) | 5 um | 35.36 um closest, 20 pairs | `make tm2-spacing`, TG3 |
| Scan shift | every register | 981 in the partition; 3,924 + 3,315 + 30 + 239 + 84 at the top; unused spares left off | `make scan-flush-part`, `make scan-flush-top`, TG3 |
| Unknown control outputs, gate enables and gated clocks after reset | 0 | 0, and all 150 clock gates open | `make xcheck`, `make xcheck-gates` at `50f536c` |
| RTL line / branch coverage | 90% | 99.46% / 99.01% | top SO38 |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20; survivor 13 caught by `make formal-selftest` | top SO38 |

Closed: specification and interface, review tables (with the review of
release 1.4's gating plan), ring protocol models, reference model, RTL of
every unit with STATUS bit 14 and the idle bank gates, the self-checking
bench (locked), the proof of bit 14 and of the gated banks of `vct_regs`,
the four-state checks (outputs, and every clock gate), constraints for
both modes and levels, both levels
from synthesis to GDS with their sign-off, `make signoff` end to end, the
hand-off with its committed views, the abstract check against flat timing,
the clock rule at both levels, a planted fault for each of the project's
own checks, and the power goals of release 1.4. The CI dry run
(`.ci/run` in a fresh clone of `50f536c` with an empty home folder, four
cores, beside M9) passed in 16 minutes.

Open or not checked, each with its cause in `runs/` or the integration
notes:
- the top's placed utilization is 46.8% against the floorplan target of
  50% +/- 2, because the gates removed 1,533 hold multiplexers and the
  release keeps release 1.2's outline; `make top-floorplan-check`, and so
  `make signoff`, fail on it (record `runs/release-14.rst`, section 4.4).
  Padding the netlist or shrinking the outline would close it, and
  neither is wanted, so it stands as the project's own row in `tb/pending`;
- the read data path from `request_address` to `core_rdata` keeps +0.003
  ns against its 7 ns crossing bound at the slow corner;
- a register port reset alone during a write in flight can cut a gated
  bank's clock short, as it could cut the old hold multiplexer's select
  (design review, row G3);
- the four-state check of every gate runs on the RTL only, with a single
  reset at the start, so row G3 above is not exercised;
- the proof covers the gated banks of `vct_regs` only; the other units'
  gates rest on the bench, the review's co-simulation and the command's
  equivalence check, and an inverted clock on `u_ring_event_clock_gate`
  cannot be judged by the proof (a logic loop in the tool's model);
- a chip whose master bit is taken while its core runs keeps
  `exchange_timeout` and `exchange_timeout_seen` set until its next core
  reset, so the interface asks for a core reset then (design review, row E3);
- the unused spares are on no scan chain and are not tested;
- the partition's own input diodes stand up to 105 um from their gates, so
  its LEF claims no diffusion for them and the top protects each partition
  input itself;
- the mutant survivors 22 and 106, which no port sequence can show
  (specification, section 9.3);
- the sign-off DRC treats each partition as a black box at the top, and
  its cut-down layout holds M4.d markers at the partitions' pin accesses
  that the flow's GDS does not have (`make edge-area`);
- density was not checked by the command (the block is delivered unfilled);
- the platform's extraction rules hold one nominal model, so the corner
  SPEF of the hand-off scale its capacitance as the sign-off command does.

## Release 1.4

Release 1.4 changes the RTL, the top's flow and the project's own checks
as follows:

- `rtl/`, `model/` and `tb/` hold release 1.3's patched sources, and
  `tests/cases/` the case folder of the run `exchange_timeout_seen`;
- 47 gates through `vct_clock_gate`, with `scan_en` on each test enable,
  replace the hold multiplexers of 1,533 register bits in `u_regs`,
  `u_err_rx`, the four chain stages, `u_merge`, `u_xchg` and `u_drop`. The
  plan and its review are specification section 3.5 and design review
  section 8 (rows G1 to G3);
- `make formal` proves with SBY on smtbmc z3 that bit 14 follows its rule
  (an exchange timeout beats a clear of the same cycle) and that every
  gated bank of `vct_regs` loads only at a rising core_clk edge, by its
  ungated rule. `make formal-selftest` sees the proof fail on the clear
  that beats the event, which the locked bench passes, and on the inverted
  gate clock that survived the mutant run;
- the clock step splits a clock buffer with more than 8 loads, which the
  tree builder left at the root of two small gated trees;
- every gate that a partition output drives gets a diode beside it after
  global routing, as the top inputs' gates do, because the stricter
  antenna deck found five such gates over its limit in TG1;
- the ECO's placement moves only new and resized cells;
- `make clock-ndr` reads the clock nets' non-default spacing rule on both
  final layouts with the router's own check, and counts apart only the
  markers on shapes that the router stored as tapered or on the net's own
  cell pins (record, section 3.4). `make clock-ndr-fault` sees it fail on a
  planted tie cell;
- `make xcheck-gates` checks all 150 clock gates for unknown enables and
  clocks after reset and sees each one open, and `make
  xcheck-gates-selftest` sees it fail on three planted faults (record,
  section 3.5).

The runs of release 1.4 are listed below (record `runs/release-14.rst`).

| Level | Run | Verdict | Checks | Planted faults caught |
|---|---|---|---|---|
| `vct` | SO34 on TR1 (ungated rebuild) at `60713e7`, timing, clocks and power only | SIGNOFF FAIL | setup -0.172 ns on the drop buffer's read path; block 55.61 mW | - |
| `vct` | SO35 on TG1 at `771122d`, timing, clocks and power only | SIGNOFF PARTIAL | slack, clocks, power pass; block 43.47 mW | - |
| `vct` | SO36 on TG1 at `6a22eaa` | SIGNOFF FAIL | 27 passed; failed: electrical (fanout 16 at two gated roots), rebuilt, levels, record | - |
| `vct_part` | SO37 on PW3 at `6a22eaa` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO38 on TG3 at `6a22eaa` | SIGNOFF FAIL | 29 passed; failed: rebuilt (views committed after it), record (release 1.3's rows) | - |
| `vct_part` | SO39 on PW3 at `6744be8`, with `--release` | SIGNOFF PASS | 30 passed; N/A: lock, frozen, rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct` | SO40 on TG3 at `6744be8`, with `--release` | SIGNOFF FAIL | 31 passed; failed: faults | 10 of 13 (both floorplan faults' clean runs failed on the open utilization; the clock rule fault's text stood in make's echo) |
| `vct_part` | SO41 in M8, `make signoff` at `6744be8` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO42 in M8, `make signoff` at `6744be8` | SIGNOFF PASS | 32 passed; N/A: frozen, faults | - |
| `vct` | SO43 on TG3 at `02e6279`, with `--release` | SIGNOFF PASS | 32 passed; N/A: lock, frozen | 13 of 13 (IR sum, TM2.bR, channels, plain channels, EM, scan flush, flat timing three ways, abstract, edge areas, strict antenna, clock rule) |
| `vct_part` | SO44 in M9, `make signoff` at `b978e0f` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO45 in M9, `make signoff` at `b978e0f` | SIGNOFF PASS | 32 passed; N/A: frozen, faults | - |
| `vct_part` | SO46 on M9's build at `50f536c`, with `--release` | SIGNOFF PASS | 31 passed; N/A: frozen, rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct` | SO47 on M9's build at `50f536c`, with `--release` | SIGNOFF PASS | 33 passed; N/A: frozen | 13 of 13 |

Power and the clock network before and after, at the typical corner on the
workload:

| Figure | Release 1.3 (SE2) | Release 1.4 (SO38) |
|---|---|---|
| Block power | 55.74 mW | 43.47 mW |
| Top clock network | 12.57 mW, 1,378 cells, 39 gates | 8.57 mW, 1,783 cells, 86 gates |
| Top sequential power | 11.55 mW | 3.38 mW |
| Registers clocked every cycle but idle | 625, 3.46 mW | 133, 0.70 mW |

The plan expected 52.53 mW. The gates' enables are high in 0 to 2.7% of the
cycles, so the 1,040 bits that share a gate with idle registers lose their
clock power too (record, section 4.1). The thinnest margins moved as
follows: core_clk's setup from +0.056 to +0.003 ns (the read data path
into `core_rdata` against its 7 ns crossing bound) and the transmit window
from +0.019 to +0.037 ns (record, section 5).

## Earlier releases

Each earlier release is rebuilt from its own commit, in a folder with an
empty `build/`, by `make signoff` and the release runs given below. The
locked bench is now release 1.3's patched bench, with the run
`exchange_timeout_seen` and its case folder, so the `lock` check of such a
rebuild compares that release's own `tb/` and cases with the newer bench
and fails. Every other check is judged as it was at that release.

| Release | Commit | Release runs after `make signoff` |
|---|---|---|
| 1.3 | `ec317ab` | `signoff run signoff/vct_eco.toml --release --out build/release/vct_eco` (its `make signoff` builds release 1.2 first, then the metal-only change) |
| 1.2 | `5e6b60d` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |
| 1.1 | `290709f` | `signoff run signoff/vct_part_eco.toml --release --out build/release/vct_part_eco` and `signoff run signoff/vct_eco.toml --release --out build/release/vct_eco` |
| 1.0 | `64c3579` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |

The hand-off views of releases 1.3 and 1.2 stand in `handoff/release-1.3/`
and `handoff/release-1.2/`.

### Release 1.3

Release 1.3 added `STATUS` bit 14 to release 1.2's routed top in the metal
and via layers alone, with seven spares of the `regs` group, as a scripted
stage on release 1.2's final database (record `runs/eco-13.rst`). It was
signed off by `signoff/vct_eco.toml` in SE3 (`--release`, SIGNOFF PASS, 34
checks, 3 of 3 faults) at commit `c5c0c6b`, and `make signoff` in M7
rebuilt it byte for byte in 120 minutes with SIGNOFF PASS on all three
configurations. Its sources became release 1.4's RTL.

### Release 1.2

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

### Release 1.1

Release 1.1 is release 1.0's layouts with one ECO on each level: antenna
diodes on eight inputs of hardened blocks, spare cells at both levels, and
the stricter antenna deck as an own check (record `runs/eco-11.rst`). It
was signed off by `signoff/vct_part_eco.toml` and `signoff/vct_eco.toml`,
whole in run M4 and with `--release` in SO21 and SO14. To rebuild it,
check out commit `290709f` into a folder with an empty `build/` and run
`make signoff` (88 minutes on fifteen cores), then

    signoff run signoff/vct_part_eco.toml --release --out build/release/vct_part_eco
    signoff run signoff/vct_eco.toml --release --out build/release/vct_eco

### Release 1.0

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
Yosys, Verilator, Icarus Verilog, KLayout, SBY with Z3 and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`. `make model` also needs rumur (Debian
package), `make ir-sum` Tcl's tcllib (its json package), the TopMetal2 and
edge checks the Python in `$PYTHON_EXE`, which has KLayout's module, and
the clock power analysis OpenROAD's Python (`openroad -python`).

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vct.toml --only lock,design,bench,coverage,mutants`,
the four-state checks (the locked one, and every clock gate with its
self-test), the proof of `vct_regs` and its self-test, the
partition flow through global placement, the top's synthesis on the
partition's views, `signoff run --early` on both levels and the floorplan
check. It took 16 minutes on four cores, beside a full run, in a fresh
clone of `50f536c` with an empty home folder.

## Build

| Target | Result |
|---|---|
| `make bench` | vectors from the reference model, then every bench run |
| `make xcheck` | four-state run in Icarus |
| `make xcheck-gates`, `make xcheck-gates-selftest` | four-state check of every clock gate, and its planted faults |
| `make model` | both Murphi models (outside CI, about two minutes) |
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
| `make formal`, `make formal-selftest` | the proof of STATUS bit 14 and of `vct_regs` gated banks (SBY, smtbmc z3), and the proof failing on two planted changes |
| `make clock-ndr`, `make clock-ndr-fault` | the clock nets' non-default spacing on both final layouts by the router's own check, and the check failing on a planted tie cell |
| `make signoff` | both levels from a clean build to GDS, the sign-off command on both configurations, the hand-off and every own check (outside CI; about two hours on the fifteen cores) |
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
| `handoff/` | committed hand-off views of the top and their manifest, release 1.4's in `vct/`, earlier releases' in `release-1.3/` and `release-1.2/` |
| `formal/` | SBY proof of `vct_regs` |
| `tests/faults/` | planted faults of the project's own checks |
| `runs/` | table of runs and their records |
