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

Both levels are laid out on the outlines of the requirements' utilization
targets and signed off by the command: the partition `vct_part` on
904.32 x 703.08 um at 52.3% before the clock tree, and the top `vct` on
3,871.68 x 960.12 um (4.03:1) at 48.4% before the tree.

`make signoff` ran once end to end from a fresh clone of commit `8be125f`
with an empty build folder (run M2, 90 minutes, record
`runs/release-10.rst`). It rebuilt both levels from synthesis to GDS, byte
for byte in their final netlists and DEF the layouts of SO9 (partition) and
E7 (top), and gave SIGNOFF PASS at both levels: the partition's whole
`signoff run signoff/vct_part.toml` in SO12 (30 checks) and the top's
whole `signoff run signoff/vct.toml` in SO8 (32 checks, with the lock, the
committed hand-off views, the partition's own sign-off and the record
check). Every own check passed there. The figures below come from M2 at
commit `8be125f`. The release runs of both levels, which also plant every
fault of the project's own checks, are described in the release section.

RTL freeze: the RTL is frozen at commit `17dc7a6`, the last one that changed
`rtl/`. Both levels' layouts, the bench and the sign-off runs rest on it, and
CI runs coverage with the function checks.

The table below compares the targets of the requirements with what has been
measured. "Flat" figures come from `make flat-timing`, which reads both
levels' final netlists and extracted SPEF into one session, one corner and
mode at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition die area | 636,000 um2 | 635,809 um2 (904.32 x 703.08 um) | partition SO12 (M2) |
| Top die area | 3,750,000 um2 | 3,717,277 um2 (3,871.68 x 960.12 um, 4.03:1) | top SO8 (M2) |
| Utilization before the tree, partition | 53% | 52.3% (129,427 um2 final with tree and ECO cells, 65.7%) | partition SO12 (M2) |
| Utilization before the tree, top | 50% | 48.4% (477,247 um2 final, 56.9%) | `make top-floorplan-check`, M2 |
| Plain channels (no rows or blocked), top | 40 um | 20.16 um between partitions (their halos); 3.78 um elsewhere | `make top-floorplan-check`, M2 |
| Rows without cells, top (no limit) | - | largest square 102.06 um placed, 79.38 um final, beside the drop buffer | `make top-floorplan-check`, M2 |
| core_clk setup, partition, slow corner | 0 ns slack | +0.302 ns, extracted, 5% OCV | partition SO12 (M2) |
| core_clk hold, partition, fast corner | 0 ns slack | +0.074 ns | partition SO12 (M2) |
| setup / hold, top (partition as its view) | 0 ns slack | +0.046 / +0.081 ns | top SO8 (M2) |
| setup / hold, flat, slow corner | 0 ns slack | +0.048 / +0.135 ns | `make flat-timing`, M2 |
| setup / hold, flat, fast corner | 0 ns slack | +0.075 / +0.061 ns | `make flat-timing`, M2 |
| Core clock skew, flat | 0.7 ns | 0.628 ns slow, 0.507 ns fast | `make flat-timing`, M2 |
| Insertion delay, flat | 5.1 ns | 3.411 to 4.039 ns slow, 1.484 to 1.991 ns fast | `make flat-timing`, M2 |
| Receive lane skew | 0.25 ns | +0.103 to +0.186 ns slow, +0.032 to +0.056 ns fast | `make flat-timing`, M2 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.089 to -0.059 ns slow, -0.037 to -0.026 ns fast | `make flat-timing`, M2 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.040 ns slow, 0.020 ns fast | `make flat-timing`, M2 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload` |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep` |
| Static IR drop, per level | 1.5% each | partition 0.11% VDD, 0.17% VSS; top 0.12% VDD, 0.17% VSS | SO12, SO8 (M2) |
| Static IR drop, levels added | 3% | 0.34% worst rail (VSS) | `make ir-sum`, M2 |
| DC current against the LEF | ratio 1 | 0.769 partition, 0.884 top (VSS Metal1) | `make em-part`, `make em-top`, M2 |
| TopMetal2 spacing (TM2.bR) | 5 um | 35.36 um closest, 20 pairs | `make tm2-spacing`, M2 |
| Scan shift | every register | 981 in the partition; 3,924 + 3,311 + 30 + 239 + 84 at the top | `make scan-flush-part`, `make scan-flush-top`, M2 |
| RTL line / branch coverage | 90% | 99.44% / 99.01% (top bench) | top SO8 (M2) |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 (one more of each proved equivalent) | top SO8 (M2) |

The first synthesis gave 4,124 standard cells per partition with
`LANES = 8` (80,469 um2, 60% of it flip-flops) and 3,308 with `LANES = 4`
(70,566 um2), against the 12,000 that the requirements estimated. Eight
lanes is the nearer count and the one that meets the throughput, so it
stays. The top has 17,396 cells of its own after synthesis and 24,491 in
its final layout, fill aside. The whole design is about 45,000 placed cells
against the estimated 61,000.

Closed: specification and interface, review table with the reviews of the
top floorplan and of the outlines at the targets, ring protocol models,
reference model, RTL of every unit (frozen), the self-checking bench (eleven
runs), the four-state check, constraints for both modes and levels, the
partition on its 53% outline from synthesis to GDS with its sign-off, the
top on its 50% outline from synthesis to GDS with its ECO, `make signoff`
end to end from a clean checkout (M2), the hand-off set (`make handoff`)
with its committed views in `handoff/`, the abstract check against flat
timing, and a planted fault for each of the project's own checks, which
the release runs plant (record `runs/release-10.rst`).

Open or not checked, each with its cause in `runs/` or the integration
notes:
- the kit's stricter antenna deck, run outside the command, finds four
  inputs of hardened blocks on the top's GDS of E7 (three in `u_part3`, one
  in the rx buffer) at ratios of 220 to 266 against 200, where the flow's
  diode beside each pin joins the net only on a higher metal (record top-08,
  section 7). The command's antenna check passes at both levels, and the
  same deck finds nothing on the partition's GDS (record release-10,
  section 5);
- the tree step balances on placement parasitics, which missed the routed
  trunk by 0.52 to 0.66 ns, so the ECO aligns the core clock from the
  extracted arrivals; the receive lanes stay 0.10 to 0.19 ns late at the
  slow corner, inside the 0.25 ns budget, since each faster delay cell
  overshoots;
- the mutant survivors, which no port sequence can show (specification,
  section 9.3);
- the sign-off DRC treats each partition as a black box at the top and
  passes, but its markers still hold four M4.d at the partitions' pin
  accesses, where the command's cut-down layout lacks the Via4 cells; the
  flow's GDS is clean there by `make edge-area` (integration notes,
  section 11);
- density was not checked by the command (the block is delivered unfilled);
- the platform's extraction rules hold one nominal model, so the corner
  SPEF of the hand-off scale its capacitance as the sign-off command does;
  the Liberty abstract, the lane tables and flat timing rest on the nominal
  SPEF at both corners.

## Release 1.0

Release 1.0 is the design of commit `8be125f`, with the RTL frozen at
`17dc7a6`, as `make signoff` built it from a clean checkout in run M2 and
`make handoff` handed it off. The commits after it change no RTL,
constraint or flow script: `eb0370d` copies the supply currents of the
sign-off runs into the EM checks' own folder, so that a planted-fault copy
of the project holds them, `2c44d58` gives the abstract check's fault the
flat netlists that it needs, `39ca8ca` adds the corner SPEF to the
hand-off, and the rest change documents, records and a comment. The release runs ran at `2c44d58` on M2's build, and `make
handoff` ran again there at `39ca8ca`, with the views that the sign-off
compares unchanged (`rebuilt` 8 of 8; record `runs/release-10.rst`):

| Level | Run | Verdict | Checks | Planted faults caught |
|---|---|---|---|---|
| `vct_part` | SO14, `signoff run signoff/vct_part.toml --release` | SIGNOFF PASS | 31 passed; N/A: frozen, rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct` | SO9, `signoff run signoff/vct.toml --release` | SIGNOFF PASS | 33 passed; N/A: frozen | 11 of 11 (IR sum, TM2.bR, channels, plain channels, EM, scan flush, flat timing three ways, abstract, edge areas) |

Contents, written by `make handoff` into `build/handoff/` and listed with
sizes and SHA-256 sums in `handoff/manifest.txt`:
- `vct.gds` with the four partitions merged in, and `vct_part.gds`;
- timing netlists `vct.v` and `vct_part.v`, and LVS netlists with supply
  pins `vct_lvs.v` and `vct_part_lvs.v`;
- SPEF of both levels: the platform's one nominal extraction, and a slow
  and a fast SPEF with every capacitance of it times 1.12 and 0.88,
  resistance unchanged, as the sign-off command times those corners (their
  wire capacitance equals the command's at each corner);
- constraints of both modes of both levels as handed off
  (`vct_func.sdc`, `vct_shift.sdc`), with the reason of every exception;
- the timing abstract of `vct`: Liberty at the slow, typical and fast
  corners and the LEF with pins, obstructions and supply pins, with the
  partition's own views beside it;
- the flat timing reports with the per-lane skew tables at both corners.

The small views are committed in `handoff/`, and the top's sign-off
compares them with the rebuilt ones (`rebuilt`, 8 of 8 in SO8 and SO9).
The integration notes for the chip's top owner are `doc/integration.rst`.
The targets and their figures are the table above (run M2), and what stays
open is the list above it.

To rebuild the release, check out this commit into a folder with an empty
`build/` and run `make signoff` (90 minutes on fifteen cores in M2), which
also writes the hand-off; `make handoff` after it only renews what is out of
date. The release runs then read that build's sign-off runs and own-check
files:

    signoff run signoff/vct_part.toml --release --out build/release/vct_part
    signoff run signoff/vct.toml --release --out build/release/vct

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `make model` also needs rumur (Debian package),
`make ir-sum` Tcl's tcllib (its json package), and the TopMetal2 and edge
checks the Python in `$PYTHON_EXE`, which has KLayout's module.

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vct.toml --only lock,design,bench,coverage,mutants`, the
four-state check, the partition flow through global placement, the top's
synthesis on the partition's views, `signoff run --early` on both levels and
the floorplan check. It takes about ten minutes on eight cores.

## Build

| Target | Result |
|---|---|
| `make bench` | vectors from the reference model, then every bench run |
| `make xcheck` | four-state run in Icarus |
| `make model` | both Murphi models (outside CI, about a minute) |
| `make part-place` | partition through global placement |
| `make part-views` | partition abstract and one Liberty view per corner |
| `make top-place` | top through global placement |
| `make part-final` | partition through the tree, routing, ECO and GDS |
| `make top-place`, `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | top stages, each from the database of the one before |
| `make scan-flush-part`, `make em-part` | scan flush and DC current checks of the partition |
| `make flat-timing`, `make scan-flush-top`, `make em-top`, `make ir-sum`, `make tm2-spacing`, `make edge-area`, `make top-floorplan-check` | the project's own checks of the top |
| `make handoff` | GDS, netlists, SPEF, SDC, LEF and Liberty of both levels, the lane tables and a manifest, in `build/handoff` |
| `make handoff-views` | copies the small hand-off views into `handoff/`, which the sign-off compares |
| `make abstract-check`, `make abstract-check-selftest` | the top's Liberty abstract against flat timing, and its self-test on a damaged view |
| `make signoff` | both levels from a clean build to GDS, the hand-off, the sign-off command on each and every own check (90 minutes on the fifteen cores in run M2, outside CI) |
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
| `handoff/` | committed hand-off views of the top and their manifest |
| `tests/faults/` | planted faults of the project's own checks |
| `runs/` | table of runs and their records |
