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

Release 1.5 is the top's next base-layer revision (record
`runs/release-15.rst`). It mends five faults of release 1.4's RTL at their
causes: a forwarded packet joined to a cut own packet, the master's endless
wait on a token newer than its pending sequence, sticky flags set by
resets, a ring_tx reset that cleared the core side of the drop buffer and
of the own packet FIFO inside a core cycle, and an abandon that cut the own
block's write-back short. Each fault has a test that fails on release 1.4's
RTL, and the ring model was first made to fail on the master's wait. The
partition keeps release 1.2's database (PW3), which its flow rebuilds byte
for byte. The top is laid out again on release 1.2's floorplan, outline,
pins, power grid and spare plan, with the transmit registers and the
forwarded clock's inverter on two sibling leaves and the ECO's hold margin
at 0.1 ns (TG5). TG6 is TG5 with a diode beside each of five gates that lay
within 5% of an antenna limit, which the ECO now adds after routing.

Both levels of release 1.5 are signed off on TG6's build at `eb926bf`:
SO57 gave SIGNOFF PASS for the partition with `--release` (31 checks, both
planted faults caught), and SO60 SIGNOFF PASS for the top with `--release`
(33 checks, lock, rebuilt, DRC, LVS, levels, goals and record among them,
all 13 planted faults caught). Run M11, `make signoff` in a clean clone of
`eb926bf` with an empty build folder, rebuilt the partition's DEF as PW3's
and the top's final DEF, netlist and hand-off views as TG6's, byte for
byte. M11 took 129 minutes and gave SIGNOFF PASS for both levels in its
own sign-off runs (SO59, the partition, 30 checks; SO61, the top, 32
checks). Every own check of M11 passed, the stricter antenna deck and the
clock rule check at both levels among them, but the top floorplan check on
the placed utilization below, so it ended with exit 2. The `.ci/run` dry
run in a fresh clone of `eb926bf` with an empty home folder passed in 11
minutes on four cores. The figures below come from commit `eb926bf`: from
SO60 and SO57, from the own checks on TG6's build and from M11's own checks
where named, and from earlier runs where the row names them.

The top's placed utilization is 47.6% against 50% +/- 2 on the kept
outline, the one item that stays open from release 1.4 (`tb/pending`), and
`make top-floorplan-check`, so `make signoff`, fails on it. The kit's
stricter antenna deck and the clock rule check now pass on both levels.
The reset crossing check passes and lists nine groups as known and not
mended.

RTL: the bench and its cases are no longer locked. The five runs that
carry the new tests have new cases, which `make bench-vectors` writes from
the reference model. The RTL last changed at commit `3816d56`.

The table below compares the targets of the requirements and of the
releases with what has been measured on release 1.5. "Flat" figures come
from `make flat-timing`, which reads both levels' final netlists and
extracted SPEF into one session, one corner and mode at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Block power, typical corner, workload | 53.5 mW (release 1.4) | 44.03 mW (release 1.4: 43.47 mW) | SO60 |
| Top clock network power, typical corner, workload | 14.0 mW | 8.90 mW (release 1.4: 8.57 mW) | SO60 |
| Partition clock network power | - | 2.04 mW | partition SO48 |
| Partition die area | 636,000 um2 | 635,809 um2 (904.32 x 703.08 um) | partition SO48 |
| Top die area | 3,750,000 um2 | 3,717,277 um2 (3,871.68 x 960.12 um, 4.03:1) | SO60 |
| Utilization before the tree, partition | 53% | 53.2% placed | `make ci-floorplan` |
| Utilization before the tree, top | 50% | 47.6% placed, open (outline kept from release 1.2) | `make top-floorplan-check`, TG6 |
| Plain channels (no rows or blocked), top | 40 um | 20.16 um between partitions (their halos); 3.78 um elsewhere | `make top-floorplan-check`, TG6 |
| core_clk setup, partition, slow corner | 0 ns slack | +0.273 ns, extracted, 5% OCV | partition SO48 |
| core_clk hold, partition, fast corner | 0 ns slack | +0.080 ns | partition SO48 |
| setup / hold, top (partition as its view) | 0 ns slack | +0.087 / +0.089 ns (release 1.4: +0.003 / +0.051 ns) | SO60 |
| Thinnest setup paths, top | 0 ns slack | +0.087 ns `u_xchg/write_word` to `queue_word`; transmit bits +0.092 ns | SO60 |
| setup / hold, flat, slow corner | 0 ns slack | +0.092 / +0.165 ns | `make flat-timing`, TG6 |
| setup / hold, flat, fast corner | 0 ns slack | +0.098 / +0.063 ns | `make flat-timing`, TG6 |
| Core clock skew, flat | 0.7 ns | 0.622 ns slow, 0.408 ns fast | `make flat-timing`, TG6 |
| Insertion delay, flat | 5.1 ns | 4.082 to 4.704 ns slow, 1.798 to 2.206 ns fast | `make flat-timing`, TG6 |
| Clock pin slew, typical corner | 150 ps | 141.46 ps | SO60 |
| Receive lane skew | 0.25 ns | +0.004 to +0.114 ns slow, -0.004 to +0.038 ns fast | `make flat-timing`, TG6 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.126 to -0.070 ns slow, -0.054 to -0.032 ns fast | `make flat-timing`, TG6 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.069 ns slow, 0.031 ns fast | `make flat-timing`, TG6 |
| Antenna ratio, kit's stricter deck | 200 | partition 0 markers; top 0 markers (TG5: 2 gates at 200.2 and 200.4) | `make strict-antenna`, TG6 and M11 |
| Clock nets' non-default spacing, router's own check | 0 markers on shapes drawn with the rule against another net | partition 0 (133 markers on tapered shapes or cell pins); top 0 (746 on tapered shapes or cell pins, 1 between shapes of its own net) | `make clock-ndr`, TG6 and M11 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload` |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep` |
| Static IR drop, per level | 1.5% each | partition 0.14%; top 0.11% | SO57, SO60 |
| Static IR drop, levels added | 3% | 0.249% on VSS, the worse rail | `make ir-sum` on SO57 and SO58 |
| DC current against the LEF | ratio 1 | 0.581 partition, 0.335 top | `make em-part`, `make em-top` on SO55 and SO58 |
| Scan shift | every register | 981 in the partition; 3,924 + 3,342 + 38 + 246 + 84 at the top; unused spares left off | `make scan-flush-part`, `make scan-flush-top`, M11 |
| Unknown control outputs, gate enables and gated clocks after reset | 0 | 0, and all 150 clock gates open | `make xcheck`, `make xcheck-gates`, M11 |
| Reset crossings not listed | 0 | 0 of 27 groups; 9 listed as open | `make reset-crossings`, M11 |
| RTL line / branch coverage | 90% | 99.48% / 99.05% | SO60 |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20; survivor 13 caught by `make formal-selftest` | SO60 |

Closed: the five faults of release 1.4's RTL with a test each, the ring
model's new master rule, the eight interface statements made exact, the
reset crossing check with its self-test, specification and interface,
review tables, reference model, the self-checking bench, the proof of the
gated banks of `vct_regs`, the four-state checks, constraints for both
modes and levels, both levels from synthesis to GDS, `make signoff` end to
end, the hand-off with its committed views, the abstract check against
flat timing, a planted fault for each of the project's own checks (all 13
of the top's and both of the partition's caught in the release runs SO60
and SO57), the kit's stricter antenna deck and the clock rule check at
both levels, and the power goals.

Open or not checked, each with its cause in `runs/` or the integration
notes:
- the top's placed utilization is 47.6% against the floorplan target of
  50% +/- 2, because the gates of release 1.4 removed 1,533 hold
  multiplexers and the outline of release 1.2 is kept; `make
  top-floorplan-check`, and so `make signoff`, fail on it. Padding the
  netlist or shrinking the outline would close it, and neither is wanted,
  so it stands as the project's own row in `tb/pending`;
- `make reset-crossings` lists nine crossing groups as open, not mended in
  this release: the register handshake's request word, which a `cfg_rst_n`
  or `core_rst_n` during a transfer can clear inside the other domain's
  cycle (design review, row G3), and the rx buffer reader's `read_valid`
  and `forward_next`, which a `ring_rx_rst_n` clears inside the cycle of
  the `ring_tx` serializer;
- after a lost `ring_rx_clk` edge the forwarded-beat mark can be taken as
  it changes, which can cut one own packet without need or let it run into
  the forwarded header (specification, section 2.5);
- the bench does not run a core reset of the master in mid-sequence
  followed by a sequence whose number is newer than the returned token,
  the second input of the master's wait; the ring model covers it;
- the four-state check of every gate runs on the RTL only, with a single
  reset at the start, so row G3 above is not exercised;
- the proof covers the gated banks of `vct_regs` only, and an inverted
  clock on `u_ring_event_clock_gate` cannot be judged by it;
- a chip whose master bit is taken while its core runs keeps
  `exchange_timeout` and `exchange_timeout_seen` set until its next core
  reset (design review, row E3);
- the unused spares are on no scan chain and are not tested;
- the partition's own input diodes stand up to 105 um from their gates, so
  its LEF claims no diffusion for them and the top protects each partition
  input itself;
- the mutant survivors 23 and 107, which no port sequence can show
  (specification, section 9.3);
- the sign-off DRC treats each partition as a black box at the top, and
  its cut-down layout holds M4.d markers at the partitions' pin accesses
  that the flow's GDS does not have (`make edge-area`);
- density was not checked by the command (the block is delivered unfilled);
- the platform's extraction rules hold one nominal model, so the corner
  SPEF of the hand-off scale its capacitance as the sign-off command does.

## Release 1.5

Release 1.5 changes the RTL, the bench, the ring model, the top's flow and
the project's own checks as follows:

- `vct_ring_rx` keeps a forwarded-beat mark for each of the last eight rx
  buffer entries, and `vct_ring_tx` sends no own beat in the slot ahead of
  a forwarded frame, so the frame bit falls between a cut own packet and
  the forwarded header (specification, sections 2.5 and 5.2);
- `vct_xchg`: the master takes a token newer than its pending sequence c
  as token(c) and serves c, and an abandoned block's own part is still
  read before `readout_pending` falls (specification, section 5.3);
- `vct_regs`: ring and core resets set no sticky flag (interface, section
  6.3);
- `vct_drop` and `vct_txq`: each side is cleared asynchronously by its own
  domain's reset only, and by the other at an edge of its own clock
  (specification, section 4);
- the bench checks every frame's length and every forwarded packet's
  pass-through, and five runs carry the new tests;
- the ring model starts at power-up and wraps sequence numbers modulo 8,
  and failed on the old master rule (counterexample C9);
- `make reset-crossings` lists every register that a reset other than its
  own can clear inside its cycle, against `scripts/reset_crossings.allow`,
  and `make reset-crossings-selftest` sees it fail on planted faults. Both
  run in `make test` and `make signoff`;
- the clock step hangs the nine transmit registers and the forwarded
  clock's inverter on two sibling leaves, and the ECO repairs hold with a
  margin of 0.1 ns;
- the top's ECO puts a diode beside every standard cell gate within 5% of
  an antenna limit after routing, since the kit's stricter deck also counts
  the Metal1 of the gate's pin, which the router's checker leaves out
  (TG6);
- `make clock-ndr` counts a marker between two shapes of one clock net
  apart: the rule keeps other nets off the clock, and the kit's spacing
  between shapes of one net is the command's DRC to judge.

The runs of release 1.5 are listed below (record `runs/release-15.rst`).

| Level | Run | Verdict | Checks | Planted faults caught |
|---|---|---|---|---|
| `vct_part` | SO48 on PW3 (rebuilt) at `dd2481d` | SIGNOFF PASS | 29 passed; N/A: lock (working copy), frozen, rebuilt, levels, faults | - |
| `vct` | SO49 on TG4 at `33995ac`, stopped in DRC | SIGNOFF FAIL | slack: transmit window hold -0.022 ns on `ring_tx_data[7]` | - |
| `vct_part` | SO50 in M10, `make signoff` at `e48c74c` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO51 in M10, `make signoff` at `e48c74c` | SIGNOFF FAIL | 30 passed; failed: rebuilt, record (TG4's views and release 1.4's rows at that commit) | - |
| `vct_part` | SO52 on M10's build at `f767aca`, with `--release` | SIGNOFF PASS | 31 passed; N/A: frozen, rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct` | SO53 on M10's build at `f767aca`, with `--release` | SIGNOFF FAIL | 32 passed, lock, rebuilt and record among them; failed: faults | 11 of 13 (the stricter antenna deck's clean run fails on the two open gates; the stale abstract view was written again by make before the check, in a clone checked out after its build) |
| `vct` | SO54 on M10's build at `f767aca` | stopped in DRC | 28 passed before the stop, lock and rebuilt among them; DRC, levels, goals and record not reached (SO53 passed them on the same build) | - |
| `vct_part` | SO55 on TG6's build at `eaa12df`, with `--release` | SIGNOFF FAIL | 30 passed; failed: faults (the EM fault's clean run found no supply currents: no sign-off run had filled the build before) | 1 of 2 |
| `vct` | SO56 on TG6 at `d6837ff`, partial | SIGNOFF PARTIAL | bench, size, placement, routing, power, slack, constrained, exceptions, clocks, electrical passed; the run table's rows | - |
| `vct_part` | SO57 on TG6's build at `eb926bf`, with `--release` | SIGNOFF PASS | 31 passed; N/A: frozen, rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct` | SO58 on TG6's build at `eb926bf`, with `--release` into `build/signoff/vct` | SIGNOFF FAIL | 32 passed; failed: faults (the IR sum and EM faults' clean runs found no report and no currents) | 11 of 13 |
| `vct` | SO60 on TG6's build at `eb926bf`, with `--release` into `build/release/vct` | SIGNOFF PASS | 33 passed, lock, rebuilt, DRC, LVS, levels, goals and record among them; N/A: frozen | 13 of 13 |
| `vct_part` | SO59 in M11, `make signoff` at `eb926bf` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO61 in M11, `make signoff` at `eb926bf` | SIGNOFF PASS | 32 passed, lock, rebuilt and record among them; N/A: frozen, faults | - |
Power, timing and the transmit window before and after, at the typical
corner on the workload for power and at the slow corner for timing:

| Figure | Release 1.4 (SO38, TG3) | Release 1.5 (SO60, TG6) |
|---|---|---|
| Block power | 43.47 mW | 44.03 mW |
| Top clock network | 8.57 mW | 8.90 mW |
| Top setup / hold slack | +0.003 / +0.051 ns | +0.087 / +0.089 ns |
| Transmit window setup / hold | +0.037 ns / - | +0.092 / +0.162 ns |
| Placed utilization | 46.8% | 47.6% |

The block's power rose by 0.56 mW and the clock network's by 0.33 mW. TG5
holds the 86 hold buffers of the ECO's new margin and the registers of the
mends (record, section 4.2); the power was not split further. TG6 adds five
antenna diodes to TG5 and moves none of these figures (record, section
6.3).

## Earlier releases

Each earlier release is rebuilt from its own commit, in a folder with an
empty `build/`, by `make signoff` and the release runs given below. The
`lock` check of such a rebuild compares that release's copies of the
locked files (the scan and four-state benches and `tb/pending`; the
function bench and its cases were locked up to release 1.4) with the
current lock, and can fail where they differ. Every other check is judged
as it was at that release.

| Release | Commit | Release runs after `make signoff` |
|---|---|---|
| 1.4 | `9b173d0` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |
| 1.3 | `ec317ab` | `signoff run signoff/vct_eco.toml --release --out build/release/vct_eco` (its `make signoff` builds release 1.2 first, then the metal-only change) |
| 1.2 | `5e6b60d` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |
| 1.1 | `290709f` | `signoff run signoff/vct_part_eco.toml --release --out build/release/vct_part_eco` and `signoff run signoff/vct_eco.toml --release --out build/release/vct_eco` |
| 1.0 | `64c3579` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |

The hand-off views of releases 1.4, 1.3 and 1.2 stand in
`handoff/release-1.4/`, `handoff/release-1.3/` and `handoff/release-1.2/`.

### Release 1.4

Release 1.4 built `STATUS` bit 14 into the RTL and served the idle register
banks with 47 clock gates (specification, section 3.5), on the top's layout
TG3 (record `runs/release-14.rst`). It was signed off by SO44 and SO45 in
M9 (`make signoff` at `b978e0f`, 78 minutes) and by the release runs SO46
and SO47 at `50f536c` (SIGNOFF PASS, 2 of 2 and 13 of 13 faults). Its
block power was 43.47 mW and its top clock network 8.57 mW. Its faults are
those that release 1.5 mends.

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
self-test), the reset crossing check and its self-test, the proof of
`vct_regs` and its self-test, the partition flow through global
placement, the top's synthesis on the partition's views, `signoff run
--early` on both levels and the floorplan check. It took 11 minutes on four
cores, beside a full run, in a fresh clone of `eb926bf` with an empty home
folder.

## Build

| Target | Result |
|---|---|
| `make bench` | vectors from the reference model, then every bench run |
| `make xcheck` | four-state run in Icarus |
| `make xcheck-gates`, `make xcheck-gates-selftest` | four-state check of every clock gate, and its planted faults |
| `make reset-crossings`, `make reset-crossings-selftest` | registers that a reset other than their own can clear inside their cycle, against `scripts/reset_crossings.allow`, and the check failing on planted faults |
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

The release runs follow `make signoff` in the same folder:

    signoff run signoff/vct_part.toml --release --out build/release/vct_part
    signoff run signoff/vct.toml --release --out build/release/vct

The planted faults of the supply checks read the currents that `make
signoff` copies into `build/checks/em` and the report that it leaves in
`build/signoff/vct`, so a release run without a full run before it fails
`faults` (record `runs/release-15.rst`, section 6.4). The top's release
run needs the partition's SIGNOFF PASS in `build/signoff/vct_part`.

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
| `handoff/` | committed hand-off views of the top and their manifest, release 1.5's in `vct/`, earlier releases' in `release-1.4/`, `release-1.3/` and `release-1.2/` |
| `formal/` | SBY proof of `vct_regs` |
| `tests/faults/` | planted faults of the project's own checks |
| `runs/` | table of runs and their records |
