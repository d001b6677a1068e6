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

The ECO ran stage by stage on the build of run M2 (release 1.0, commit
`8be125f`), and its sign-off runs ran at commits `9808b0b` and `2d3ed3f`:
the partition's ECO configuration `signoff/vct_part_eco.toml` gave SIGNOFF
PASS whole (SO17) and with `--release` (SO18, both faults caught), and the
top's `signoff/vct_eco.toml` passed every check in SO10 but `frozen`, whose
exception named diodes of an earlier try and has since been corrected, and
its release run SO11 failed only where SO10's report and record rows were
not yet written. The kit's stricter antenna
deck, now `make strict-antenna`, finds no gate over the ratio of 200 on
either level's ECO GDS, where it found four on release 1.0's top. Every own
check passed on the ECO databases. `make signoff`, which now also runs the
ECO, its sign-off and the stricter deck, has not yet run end to end from a
clean checkout for release 1.1. The figures below come from the ECO's
stage runs named in the table, on M2's build.

RTL freeze: the RTL is frozen at commit `17dc7a6`, the last one that changed
`rtl/`. Both levels' layouts, the bench and the sign-off runs rest on it, and
CI runs coverage with the function checks.

The table below compares the targets of the requirements with what has been
measured. "Flat" figures come from `make flat-timing`, which reads both
levels' final netlists and extracted SPEF into one session, one corner and
mode at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition die area | 636,000 um2 | 635,809 um2 (904.32 x 703.08 um) | partition SO17 |
| Top die area | 3,750,000 um2 | 3,717,277 um2 (3,871.68 x 960.12 um, 4.03:1) | top SO10 |
| Utilization before the tree, partition | 53% | 52.3% (131,080 um2 final with tree, ECO cells and spares, 66.5%) | partition SO17 |
| Utilization before the tree, top | 50% | 48.4% (481,583 um2 final, 57.4%) | `make top-floorplan-check`, TE2 |
| Plain channels (no rows or blocked), top | 40 um | 20.16 um between partitions (their halos); 3.78 um elsewhere | `make top-floorplan-check`, TE2 |
| Rows without cells, top (no limit) | - | largest square 102.06 um placed, 79.38 um final, beside the drop buffer | `make top-floorplan-check`, TE2 |
| core_clk setup, partition, slow corner | 0 ns slack | +0.293 ns, extracted, 5% OCV | partition SO17 |
| core_clk hold, partition, fast corner | 0 ns slack | +0.074 ns | partition SO17 |
| setup / hold, top (partition as its view) | 0 ns slack | +0.046 / +0.081 ns | top SO10 |
| setup / hold, flat, slow corner | 0 ns slack | +0.048 / +0.136 ns | `make flat-timing`, TE2 |
| setup / hold, flat, fast corner | 0 ns slack | +0.074 / +0.061 ns | `make flat-timing`, TE2 |
| Core clock skew, flat | 0.7 ns | 0.627 ns slow, 0.507 ns fast | `make flat-timing`, TE2 |
| Insertion delay, flat | 5.1 ns | 3.411 to 4.038 ns slow, 1.484 to 1.991 ns fast | `make flat-timing`, TE2 |
| Receive lane skew | 0.25 ns | +0.102 to +0.185 ns slow, +0.032 to +0.055 ns fast | `make flat-timing`, TE2 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.087 to -0.059 ns slow, -0.037 to -0.025 ns fast | `make flat-timing`, TE2 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.041 ns slow, 0.021 ns fast | `make flat-timing`, TE2 |
| Antenna ratio, kit's stricter deck | 200 | no gate over the limit at either level | `make strict-antenna`, PE2 and TE2 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload` |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep` |
| Static IR drop, per level | 1.5% each | partition 0.11% VDD, 0.17% VSS; top 0.12% VDD, 0.17% VSS | SO17, SO10 |
| Static IR drop, levels added | 3% | 0.34% worst rail (VSS) | `make ir-sum`, SO17 and SO10 |
| DC current against the LEF | ratio 1 | 0.769 partition, 0.884 top (VSS Metal1) | `make em-part`, `make em-top`, SO17 and SO10 |
| TopMetal2 spacing (TM2.bR) | 5 um | 35.36 um closest, 20 pairs | `make tm2-spacing`, TE2 |
| Scan shift | every register | 981 in the partition; 3,924 + 3,311 + 30 + 239 + 84 at the top; spares left off | `make scan-flush-part`, `make scan-flush-top`, PE2 and TE2 |
| RTL line / branch coverage | 90% | 99.44% / 99.01% (top bench) | top SO10 |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 (one more of each proved equivalent) | top SO10 |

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
- `make signoff` has not run end to end from a clean checkout for release
  1.1; each stage of the ECO, its sign-off runs and the own checks ran on
  their own on M2's build (the run time of release 1.0's part was 90
  minutes in M2 and 136 minutes elsewhere);
- the partition's 60 input gates have no diode inside the partition, whose
  rows at the pins leave no room; the top's wire to each passes the
  router's antenna check with half their gate area, and the stricter deck
  on the merged GDS (record eco-11, section 6);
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
  router's own check and repair put a diode on each of the eight nets that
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

| Level | Run | Verdict | Checks | Planted faults caught |
|---|---|---|---|---|
| `vct_part` | SO17, `signoff run signoff/vct_part_eco.toml --record` | SIGNOFF PASS | 30 passed; N/A: rebuilt, levels, faults, record | - |
| `vct_part` | SO18, `signoff run signoff/vct_part_eco.toml --release` | SIGNOFF PASS | 32 passed; N/A: rebuilt, levels | 2 of 2 (EM, scan flush) |
| `vct` | SO10, `signoff run signoff/vct_eco.toml --record` | SIGNOFF FAIL | 31 passed; failed: frozen (an exception that matched no change, since corrected) | - |
| `vct` | SO11, `signoff run signoff/vct_eco.toml --release` | SIGNOFF FAIL | 32 passed; failed: faults, record, both for want of SO10's report and rows when it started | 11 of 12 (the stricter deck on release 1.0's GDS among them) |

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
| `make signoff` | release 1.0 from a clean build to GDS, the ECO, the sign-off command on all four configurations, the hand-off and every own check (outside CI; release 1.0's part took 90 minutes on the fifteen cores in run M2) |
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
