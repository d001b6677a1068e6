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

Release 1.7 is the top's next base-layer revision (record
`runs/release-17.rst`). It mends one fault that release 1.6's reset
crossing mend brought into the rx buffer: a `ring_rx_rst_n` a few beats
after a forwarded packet could cut the own packet that was leaving through
a stale forward mark, and a stale beat of an entry that the writer never
wrote could leave `ring_tx`. The bench's new phase fails on release 1.6 and
passes on release 1.7. The partition keeps release 1.2's database (PW3).
The top is laid out again from synthesis on release 1.2's floorplan,
outline, pins, power grid and spare plan (TG8). The kit's stricter antenna
deck then failed one partition input gate on TG8, so the flow now puts a
diode beside each partition input pin after global routing, and TG9 is
TG8's clock tree database routed again with them.

Both levels of release 1.7 are signed off on TG9's build: SO73 gave SIGNOFF
PASS for the top with `--release` at `57ce1dc` (33 checks, lock, rebuilt,
DRC, LVS, levels, goals and record among them, all 13 planted faults
caught), and SO74 SIGNOFF PASS for the partition with `--release` at
`57ce1dc` (31 checks, both planted faults caught). Before them, SO72, the
top's full run on TG9, passed 31 checks and failed `record` alone, since
the rows were still TG7's, and SO71 gave SIGNOFF PASS for the partition in
the same build. After `57ce1dc` only documents and records changed. Run
M13, `make signoff` in a clean clone of `57ce1dc` with an empty build
folder, rebuilt the partition's DEF as PW3's and the top's final DEF,
netlist and hand-off views as TG9's, byte for byte, in 79 minutes. Its
sign-off runs SO75 (partition, 30 checks) and SO76 (top, 32 checks, record
among them) gave SIGNOFF PASS, and every own check passed but the top
floorplan check on the placed utilization, so it ended with exit 2. The
`.ci/run` dry run in a fresh clone of `a8746a7` with an empty home folder
passed in 7 minutes on four cores. The figures below come from SO72 at
`888b653`, whose rows the release run compared, from the own checks on
TG9's build, and from earlier runs where the row names them.

The top's placed utilization is 47.7% against 50% +/- 2 on the kept
outline, the one item that stays open from release 1.4 (`tb/pending`), and
`make top-floorplan-check`, so `make signoff`, fails on it. The reset
crossing check allows no group as open.

RTL: the RTL last changed at commit `1131611`. The bench's twelve runs
carry the new test as a phase of `register_writes_mid_sequence`, and `make
bench-vectors` writes their cases from the reference model.

The table below compares the targets of the requirements and of the
releases with what has been measured on release 1.7. "Flat" figures come
from `make flat-timing`, which reads both levels' final netlists and
extracted SPEF into one session, one corner and mode at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Block power, typical corner, workload | 53.5 mW (release 1.4) | 44.40 mW (release 1.6: 44.30 mW) | SO72 |
| Top clock network power, typical corner, workload | 14.0 mW | 9.20 mW (release 1.6: 9.12 mW) | SO72 |
| Partition clock network power | - | 2.04 mW | partition SO48 |
| Partition die area | 636,000 um2 | 635,809 um2 (904.32 x 703.08 um) | partition SO48 |
| Top die area | 3,750,000 um2 | 3,717,277 um2 (3,871.68 x 960.12 um, 4.03:1) | SO72 |
| Utilization before the tree, partition | 53% | 53.2% placed | `make ci-floorplan` |
| Utilization before the tree, top | 50% | 47.7% placed, open (outline kept from release 1.2) | `make top-floorplan-check`, TG8's placement |
| Plain channels (no rows or blocked), top | 40 um | 20.16 um between partitions (their halos); 3.78 um elsewhere | `make top-floorplan-check`, TG8's placement |
| core_clk setup, partition, slow corner | 0 ns slack | +0.273 ns, extracted, 5% OCV | partition SO48 |
| core_clk hold, partition, fast corner | 0 ns slack | +0.080 ns | partition SO48 |
| setup / hold, top (partition as its view) | 0 ns slack | +0.031 / +0.083 ns (release 1.6: +0.047 / +0.070 ns) | SO72 |
| Thinnest setup paths, top | 0 ns slack | inside the top +0.031 ns, `u_regs/request_address[0]` to `u_regs/core_rdata[12]`; transmit bits +0.076 ns (`ring_tx_data[2]`) | SO72 |
| setup / hold, flat, slow corner | 0 ns slack | +0.078 / +0.180 ns | `make flat-timing`, TG9 |
| setup / hold, flat, fast corner | 0 ns slack | +0.092 / +0.063 ns | `make flat-timing`, TG9 |
| Core clock skew, flat | 0.7 ns | 0.636 ns slow, 0.395 ns fast | `make flat-timing`, TG9 |
| Insertion delay, flat | 5.1 ns | 3.870 to 4.506 ns slow, 1.710 to 2.105 ns fast | `make flat-timing`, TG9 |
| Clock pin slew, typical corner | 150 ps | 148.37 ps at `u_merge/own_hold_seq[5]` (release 1.6: 127.44 ps) | SO72 |
| Receive lane skew | 0.25 ns | +0.018 to +0.130 ns slow, 0.000 to +0.045 ns fast | `make flat-timing`, TG9 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.112 to -0.056 ns slow, -0.048 to -0.026 ns fast | `make flat-timing`, TG9 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.058 ns slow, 0.026 ns fast | `make flat-timing`, TG9 |
| Antenna ratio, kit's stricter deck | 200 | partition 0 markers; top 0 markers (TG8: one partition input gate at 232) | `make strict-antenna`, TG9 |
| Clock nets' non-default spacing, router's own check | 0 markers on shapes drawn with the rule against another net | partition 0 (133 markers on tapered shapes or cell pins); top 0 (637 on tapered shapes, cell pins or their own net) | `make clock-ndr`, TG9 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload` |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep` |
| Static IR drop, per level | 1.5% each | partition 0.14%; top 0.10% | SO71, SO72 |
| Static IR drop, levels added | 3% | 0.240% on VSS, the worse rail | `make ir-sum` on SO71 and SO72 |
| DC current against the LEF | ratio 1 | 0.581 partition, 0.372 top | `make em-part`, `make em-top` on SO71 and SO72 |
| Scan shift | every register | 981 in the partition; 3,924 + 3,344 + 38 + 252 + 91 at the top; unused spares left off | `make scan-flush-part`, `make scan-flush-top` (TG9) |
| Unknown control outputs, gate enables and gated clocks after reset | 0 | 0, and all 150 clock gates open | `make xcheck`, `make xcheck-gates`, TG9's commit |
| Reset crossings not listed | 0 | 0 of 25 groups; none open | `make reset-crossings`, TG9's commit |
| RTL line / branch coverage | 90% | 99.66% / 99.25% | SO72 |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20; survivor 14 caught by `make formal-selftest` | SO72 |

Closed: the fault of release 1.6's rx buffer marks with its test, the
three faults of release 1.5's RTL with a test each, among them the nine
reset crossing groups it left open, the ring model's repeated sequence
number, the five faults of release 1.4's RTL, the ring model's master
rule, the eight interface statements made exact, the reset crossing check
with its self-test, specification and interface, review tables, reference
model, the self-checking bench, the proof of the gated banks of
`vct_regs`, the four-state checks, constraints for both modes and levels,
both levels from synthesis to GDS, `make signoff` end to end, the hand-off
with its committed views, the abstract check against flat timing, a
planted fault for each of the project's own checks (all 13 of the top's and both of the partition's caught in the release runs SO73 and SO74), the kit's
stricter antenna deck and the clock rule check at both levels, and the
power goals.

Open or not checked, each with its cause in `runs/` or the integration
notes:
- the top's placed utilization is 47.7% against the floorplan target of
  50% +/- 2, because the gates of release 1.4 removed 1,533 hold
  multiplexers and the outline of release 1.2 is kept; `make
  top-floorplan-check`, and so `make signoff`, fail on it. Padding the
  netlist or shrinking the outline would close it, and neither is wanted,
  so it stands as the project's own row in `tb/pending`;
- a `ring_rx_rst_n` whose assertion meets a `ring_rx_clk` edge can leave
  the rx buffer entry and the forward marks written at that edge at either
  value, and the reader can still take them before its clear, so one beat
  at the cut can be wrong or an own packet being sent can be cut once
  (seven allowed groups of `make reset-crossings`);
- a reader that runs under two entries behind the writer, after the
  receive clock has wandered, together with a late-settling synchronizer
  is shown only by a trial that forces the synchronizer
  (`runs/release-17-late-sync-trial.patch`), since the bench must not
  reach inside the design. The new phase's resets that reach the unwritten
  entry depend on the bench's clock placement within 0.15 to 3 ns, so a
  change of the bench's clocks could leave them passing without reaching it;
- the twelve bench runs took 31.2 s together in `make bench` on four
  cores beside a layout run, against the command's 40 s;
- after a lost `ring_rx_clk` edge the mark of the entry after the one read
  can be taken as it changes, which can cut one own packet without need or
  let it run into the forwarded header (specification, section 2.5);
- the bench does not run a core reset of the master in mid-sequence
  followed by a sequence whose number is newer than the returned token,
  the second input of the master's wait; the ring model covers it;
- the four-state check of every gate runs on the RTL only, with a single
  reset at the start;
- the proof covers the gated banks of `vct_regs` only, and an inverted
  clock on `u_ring_event_clock_gate` cannot be judged by it;
- a chip whose master bit is taken while its core runs keeps
  `exchange_timeout` and `exchange_timeout_seen` set until its next core
  reset (design review, row E3);
- the unused spares are on no scan chain and are not tested;
- the partition's own input diodes stand up to 105 um from their gates, so
  its LEF claims no diffusion for them and the top puts a diode beside each
  partition input pin;
- the mutant survivors 14 and 23 of this draw: 14 is seen by `make
  formal-selftest`, and 23 no port sequence can show (specification,
  section 9.3);
- the sign-off DRC treats each partition as a black box at the top, and
  its cut-down layout holds M4.d markers at the partitions' pin accesses
  that the flow's GDS does not have (`make edge-area`);
- density was not checked by the command (the block is delivered unfilled);
- the platform's extraction rules hold one nominal model, so the corner
  SPEF of the hand-off scale its capacitance as the sign-off command does.

## Release 1.7

Release 1.7 changes the RTL, the bench and the top's flow as follows:

- `vct_ring_rx`: each write of the rx buffer also clears the forward marks
  of the next three entries, so an entry that the writer has not reached
  since a reset reads as not forwarded (specification, sections 2.5 and 4);
- `vct_ring_tx`: the reader registers the mark of the entry that it reads
  beside that of the entry after it, and the output forwards a read beat on
  that mark alone, so no beat of an unwritten entry leaves;
- the reasons of the seven allowed reset crossing groups into the marks,
  and of the `chip_id` group into them, state what the design now does;
- `register_writes_mid_sequence` has a phase of 18 receiver resets 7 to 11
  ring clocks after a collision, and the ring monitor accepts only whole own
  packets after each of them;
- the top's flow puts a diode beside each partition input pin after global
  routing, as the stricter antenna deck read one partition input gate of
  TG8 at 232 against 200 behind a route over TopMetal1.

No ECO or metal-change script became unneeded in this release. The top's
ECO stage is part of its flow and ran unchanged.

The runs of release 1.7 are listed below (record `runs/release-17.rst`).

| Level | Run | Verdict | Checks | Planted faults caught |
|---|---|---|---|---|
| `vct_part` | SO70 on PW3 (TG8's build) at `bf28e0b` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO69 on TG8 at `bf28e0b`, stopped in DRC | - | 28 passed, slack, LVS and gatesim among them; stopped once the stricter antenna deck had failed TG8 | - |
| `vct_part` | SO71 on PW3 (TG9's build) at `888b653` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO72 on TG9 at `888b653` | SIGNOFF FAIL | 31 passed, DRC, LVS, levels and rebuilt among them; failed: record (TG7's rows at that commit) | - |
| `vct` | SO73 on TG9's build at `57ce1dc`, with `--release` into `build/release/vct` | SIGNOFF PASS | 33 passed, lock, rebuilt, DRC, LVS, levels, goals and record among them; N/A: frozen | 13 of 13 |
| `vct_part` | SO74 on TG9's build at `57ce1dc`, with `--release` into `build/release/vct_part` | SIGNOFF PASS | 31 passed; N/A: frozen, rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct_part` | SO75 in M13, `make signoff` at `57ce1dc` | SIGNOFF PASS | 30 passed; N/A: frozen, rebuilt, levels, faults | - |
| `vct` | SO76 in M13, `make signoff` at `57ce1dc` | SIGNOFF PASS | 32 passed, lock, rebuilt, DRC, LVS, levels and record among them; N/A: frozen, faults | - |

Power, timing and the transmit window before and after, at the typical
corner on the workload for power and at the slow corner for timing:

| Figure | Release 1.6 (SO63, TG7) | Release 1.7 (SO72, TG9) |
|---|---|---|
| Block power | 44.30 mW | 44.40 mW |
| Top clock network | 9.12 mW | 9.20 mW |
| Top setup / hold slack | +0.047 / +0.070 ns | +0.031 / +0.083 ns |
| Transmit window setup / hold | +0.047 / +0.179 ns | +0.076 / +0.178 ns |
| Clock pin slew, typical | 127.44 ps | 148.37 ps |
| Flat core_clk skew, slow | 0.673 ns | 0.636 ns |
| Placed utilization | 47.7% | 47.7% |

The top's worst setup path now lies inside the register port, from
`u_regs/request_address[0]` to `u_regs/core_rdata[12]`, and the clock pin
slew of 148.37 ps at `u_merge/own_hold_seq[5]` is within 1.7 ps of its
limit; neither was traced further in this release (record, section 3.3).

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
| 1.6 | `3c74c40` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |
| 1.5 | `812d4e5` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |
| 1.4 | `9b173d0` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |
| 1.3 | `ec317ab` | `signoff run signoff/vct_eco.toml --release --out build/release/vct_eco` (its `make signoff` builds release 1.2 first, then the metal-only change) |
| 1.2 | `5e6b60d` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |
| 1.1 | `290709f` | `signoff run signoff/vct_part_eco.toml --release --out build/release/vct_part_eco` and `signoff run signoff/vct_eco.toml --release --out build/release/vct_eco` |
| 1.0 | `64c3579` | `signoff run signoff/vct_part.toml --release --out build/release/vct_part` and `signoff run signoff/vct.toml --release --out build/release/vct` |

The hand-off views of releases 1.6, 1.5, 1.4, 1.3 and 1.2 stand in
`handoff/release-1.6/`, `handoff/release-1.5/`, `handoff/release-1.4/`,
`handoff/release-1.3/` and `handoff/release-1.2/`.

### Release 1.6

Release 1.6 mended three faults of release 1.5's RTL (a pending sequence
that carried the number a chip served last, short reset pulses in
`test_mode` that cleared one side of a two-clock structure, and the nine
open reset crossing groups), on the top's layout TG7 (record
`runs/release-16.rst`). It was signed off by the release runs SO65 and
SO66 on TG7's build at `94df0ef` and `0b804e8` (SIGNOFF PASS, 13 of 13 and
2 of 2 faults), and `make signoff` in M12 rebuilt both levels byte for byte
in 100 minutes. Its block power was 44.30 mW and its top clock network
9.12 mW. Its rx buffer marks carry the fault that release 1.7 mends.

### Release 1.5

Release 1.5 mended five faults of release 1.4's RTL (a forwarded packet
joined to a cut own packet, the master's endless wait on a newer token,
sticky flags set by resets, a ring_tx reset into core logic, and an abandon
that cut the own block's write-back), on the top's layout TG6 (record
`runs/release-15.rst`). It was signed off by the release runs SO57 and SO60
on TG6's build at `eb926bf` (SIGNOFF PASS, 2 of 2 and 13 of 13 faults), and
`make signoff` in M11 rebuilt both levels byte for byte in 129 minutes.
Its block power was 44.03 mW and its top clock network 8.90 mW. Its faults
are those that release 1.6 mended.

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
--early` on both levels and the floorplan check. It took 7 minutes on four
cores, beside a sign-off run, in a fresh clone of `a8746a7` with an empty
home folder.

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
| `handoff/` | committed hand-off views of the top and their manifest, release 1.7's in `vct/`, earlier releases' in `release-1.6/`, `release-1.5/`, `release-1.4/`, `release-1.3/` and `release-1.2/` |
| `formal/` | SBY proof of `vct_regs` |
| `tests/faults/` | planted faults of the project's own checks |
| `runs/` | table of runs and their records |
