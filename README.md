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

Release 1.1 is release 1.0 with one ECO on its routed databases, which adds
antenna diodes on eight inputs of hardened blocks and spare cells at both
levels (record `runs/eco-11.rst`). The partition `vct_part` stands on
904.32 x 703.08 um at 52.3% before the clock tree, and the top `vct` on
3,871.68 x 960.12 um (4.03:1) at 48.4% before the tree.

`make signoff` ran end to end from a fresh clone of commit `a80e442` with
an empty build folder (run M4, 88 minutes, record `runs/eco-11.rst`).
It rebuilt release 1.0 byte for byte, ran the ECO of both levels, and gave
SIGNOFF PASS on all four configurations: release 1.0's
`signoff/vct_part.toml` and `signoff/vct.toml` on the rebuilt 1.0
databases, and the ECO's `signoff/vct_part_eco.toml` and
`signoff/vct_eco.toml`, each whole. Every own check passed there, among
them the kit's stricter antenna deck, now `make strict-antenna`, which
finds no gate over the ratio of 200 on either level's GDS, where it found
four on release 1.0's top. The release runs of both ECO configurations
(`--release`, with every planted fault) passed at the same commit on the
build of run M3, whose layouts M4 rebuilt byte for byte. The figures below
come from M4 at commit `a80e442`.

RTL freeze: the RTL is frozen at commit `17dc7a6`, the last one that changed
`rtl/`. Both levels' layouts, the bench and the sign-off runs rest on it, and
CI runs coverage with the function checks.

The table below compares the targets of the requirements with what has been
measured. "Flat" figures come from `make flat-timing`, which reads both
levels' final netlists and extracted SPEF into one session, one corner and
mode at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition die area | 636,000 um2 | 635,809 um2 (904.32 x 703.08 um) | partition SO23 (M4) |
| Top die area | 3,750,000 um2 | 3,717,277 um2 (3,871.68 x 960.12 um, 4.03:1) | top SO16 (M4) |
| Utilization before the tree, partition | 53% | 52.3% (131,078 um2 final with tree, ECO cells and spares, 66.5%) | partition SO23 (M4) |
| Utilization before the tree, top | 50% | 48.4% (481,589 um2 final, 57.4%) | `make top-floorplan-check`, M4 |
| Plain channels (no rows or blocked), top | 40 um | 20.16 um between partitions (their halos); 3.78 um elsewhere | `make top-floorplan-check`, M4 |
| Rows without cells, top (no limit) | - | largest square 102.06 um placed, 79.38 um final, beside the drop buffer | `make top-floorplan-check`, M4 |
| core_clk setup, partition, slow corner | 0 ns slack | +0.293 ns, extracted, 5% OCV | partition SO23 (M4) |
| core_clk hold, partition, fast corner | 0 ns slack | +0.074 ns | partition SO23 (M4) |
| setup / hold, top (partition as its view) | 0 ns slack | +0.046 / +0.081 ns | top SO16 (M4) |
| setup / hold, flat, slow corner | 0 ns slack | +0.048 / +0.136 ns | `make flat-timing`, M4 |
| setup / hold, flat, fast corner | 0 ns slack | +0.074 / +0.061 ns | `make flat-timing`, M4 |
| Core clock skew, flat | 0.7 ns | 0.625 ns slow, 0.507 ns fast | `make flat-timing`, M4 |
| Insertion delay, flat | 5.1 ns | 3.413 to 4.038 ns slow, 1.484 to 1.991 ns fast | `make flat-timing`, M4 |
| Receive lane skew | 0.25 ns | +0.101 to +0.184 ns slow, +0.031 to +0.055 ns fast | `make flat-timing`, M4 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.088 to -0.060 ns slow, -0.037 to -0.026 ns fast | `make flat-timing`, M4 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.040 ns slow, 0.021 ns fast | `make flat-timing`, M4 |
| Antenna ratio, kit's stricter deck | 200 | no gate over the limit at either level | `make strict-antenna`, M4 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload` |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep` |
| Static IR drop, per level | 1.5% each | partition 0.11% VDD, 0.17% VSS; top 0.12% VDD, 0.17% VSS | SO23, SO16 (M4) |
| Static IR drop, levels added | 3% | 0.34% worst rail (VSS) | `make ir-sum`, M4 |
| DC current against the LEF | ratio 1 | 0.769 partition, 0.884 top (VSS Metal1) | `make em-part`, `make em-top`, M4 |
| TopMetal2 spacing (TM2.bR) | 5 um | 35.36 um closest, 20 pairs | `make tm2-spacing`, M4 |
| Scan shift | every register | 981 in the partition; 3,924 + 3,311 + 30 + 239 + 84 at the top; spares left off | `make scan-flush-part`, `make scan-flush-top`, M4 |
| RTL line / branch coverage | 90% | 99.44% / 99.01% (top bench) | top SO16 (M4) |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 (one more of each proved equivalent) | top SO16 (M4) |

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
the release runs plant (record `runs/release-10.rst`). Release 1.1 adds the
ECO of both levels with its own sign-off configurations, antenna repair of
the hardened blocks' inputs, spare cells, and the stricter antenna deck as
an own check with its planted fault (record `runs/eco-11.rst`).

Release 1.1 closes the stricter antenna deck (`make strict-antenna`, 0
markers at both levels) and adds spare cells (record `runs/eco-11.rst`).

Open or not checked, each with its cause in `runs/` or the integration
notes:
- the partition's 60 input gates have no diode inside the partition, whose
  rows at the pins leave no room; the top's wire to each passes the
  router's antenna check with half their gate area, and the stricter deck
  on the merged GDS (record eco-11, section 7);
- the spares are on no scan chain and are not tested;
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

## Release 1.1

Release 1.1 is release 1.0's layouts with one ECO on each level, made
before tape-out because it changes the base layers (record
`runs/eco-11.rst`, integration notes section 3.4).

- Antenna repair. Release 1.0's router saw no gate behind an input of a
  hardened block, so four such gates ended over the antenna ratio at the
  top by the kit's stricter deck. The top's ECO gives every input of the
  partitions and of the ring SRAMs half the gate area behind it, and the
  router's own check and repair put nine diodes on the eight nets that
  then fail. The partition's input gates get no diode inside, where the
  rows leave no room.
- Spare cells: five groups of eleven in each partition and thirteen at the
  top, each spare with its own tie cell (specification, section 6.3).
- The stricter deck is `make strict-antenna`, an own check that fails on
  any gate over 200. It found 34 markers on 4 gates on release 1.0's top
  GDS, and the top's release run plants that GDS as a fault.

The ECO is `make eco11` (`eco/`), which copies each level's final database
of release 1.0 into the ORFS variant `eco` and finishes it there. RTL,
constraints and flow scripts are those of release 1.0. The ECO's sign-off
configurations `signoff/vct_part_eco.toml` and `signoff/vct_eco.toml`
include the same locked limits, with a `[frozen]` table that starts from
release 1.0's final database and keeps ports, pins, pin order, outline,
placement, clock tree and logic, with the spares excepted, and goals on the
cells added and nets rerouted. The hand-off views, their `[[rebuilt]]`
comparison and the planted faults of the own checks moved to the ECO's
configurations, and the own checks and `make handoff` read the ECO's
databases. Release 1.0's configurations still sign off release 1.0's
databases.

The runs of release 1.1 are listed below. M3, `make signoff` from a clean
checkout of `e1bed3d`, built the same layouts, but its committed hand-off
views came from an earlier stage run, so that its top ECO sign-off failed
`rebuilt` alone (record eco-11, section 5). Its views were committed at
`a80e442`, and the release runs ran on M3's build at that commit, whose
layouts M4 rebuilt byte for byte.

| Level | Run | Verdict | Checks | Planted faults caught |
|---|---|---|---|---|
| `vct_part` | SO23 in M4, `signoff run signoff/vct_part_eco.toml` | SIGNOFF PASS | 31 passed; N/A: rebuilt, levels, faults | - |
| `vct` | SO16 in M4, `signoff run signoff/vct_eco.toml` | SIGNOFF PASS | 33 passed; N/A: faults | - |
| `vct_part` | SO21, `signoff run signoff/vct_part_eco.toml --release` on M3's build | SIGNOFF PASS | 32 passed; N/A: rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct` | SO14, `signoff run signoff/vct_eco.toml --release` on M3's build | SIGNOFF PASS | 34 passed | 12 of 12 (IR sum, TM2.bR, channels, plain channels, EM, scan flush, flat timing three ways, abstract, edge areas, the stricter antenna deck on release 1.0's top GDS) |

To rebuild release 1.1, check out this commit into a folder with an empty
`build/` and run `make signoff`. It builds release 1.0's layouts, signs
them off with `signoff/vct_part.toml` and `signoff/vct.toml`, runs the ECO
and signs it off with the ECO's configurations, writes the hand-off and
runs every own check on the ECO's databases. The release runs then read
that build:

    signoff run signoff/vct_part_eco.toml --release --out build/release/vct_part_eco
    signoff run signoff/vct_eco.toml --release --out build/release/vct_eco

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

Release 1.0 stays rebuildable. Its hand-off and the commands below are
those of commit `64c3579`: check it out into a folder with an empty
`build/` and run `make signoff` (90 minutes on fifteen cores in M2), then

    signoff run signoff/vct_part.toml --release --out build/release/vct_part
    signoff run signoff/vct.toml --release --out build/release/vct

At this commit, `make signoff` builds release 1.0's layouts with release
1.0's unchanged flow scripts on the way to the ECO, and `signoff run
signoff/vct_part.toml` and `signoff run signoff/vct.toml` sign them off,
without the planted faults and hand-off views, which moved to release
1.1's configurations. The own checks read release 1.0's databases with
`make own-checks RELEASE=1.0`, after `rm -rf build/checks`, since the
copies of the supply currents there follow the newer sign-off run.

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
| `make eco11` | release 1.1's ECO of both levels on release 1.0's final databases (`part-eco11`, `part-eco11-views`, `top-eco11`, each with a `-final` step) |
| `make strict-antenna` | the kit's stricter antenna deck on both levels' GDS, generated into `build/checks/antenna` |
| `make signoff` | release 1.0 from a clean build to GDS, the ECO, the sign-off command on all four configurations, the hand-off and every own check (outside CI; 88 minutes in each of M3 and M4 on the fifteen cores, 136 minutes for release 1.0 alone on another machine) |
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
| `eco/` | release 1.1's ECO scripts and their make targets |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `handoff/` | committed hand-off views of the top and their manifest |
| `tests/faults/` | planted faults of the project's own checks |
| `runs/` | table of runs and their records |
