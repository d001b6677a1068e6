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
3,871.68 x 960.12 um (4.03:1) at 48.4% before the tree. The partition's
whole `signoff run signoff/vct_part.toml` gives SIGNOFF PASS (29 checks,
run SO9, a recording run, and again SO10 from a clean clone, where the
record check passes). The top's whole `signoff run signoff/vct.toml` on its
final layout E7 gives SIGNOFF PASS (31 checks, run SO6, a recording run),
with the partition's own sign-off passed as the `levels` check requires and
the committed hand-off views equal to the rebuilt ones. Figures come from
commit `dab79e6` (the layouts of E7 and of the partition of SO9; later
commits add views, records and documents) and the runs that
`runs/index.rst` lists. The records are `runs/part-12` and `runs/top-08`.

RTL freeze: the RTL is frozen at commit `17dc7a6`, the last one that changed
`rtl/`. Both levels' layouts, the bench and the sign-off runs rest on it, and
CI runs coverage with the function checks.

The table below compares the targets of the requirements with what has been
measured. "Flat" figures come from `make flat-timing`, which reads both
levels' final netlists and extracted SPEF into one session, one corner and
mode at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition die area | 636,000 um2 | 635,809 um2 (904.32 x 703.08 um) | partition SO9 |
| Top die area | 3,750,000 um2 | 3,717,277 um2 (3,871.68 x 960.12 um, 4.03:1) | top E7 |
| Utilization before the tree, partition | 53% | 52.3% (129,427 um2 final with tree and ECO cells, 65.7%) | partition P20, SO9 |
| Utilization before the tree, top | 50% | 48.4% (477,247 um2 final, 56.9%) | top C13, E7 |
| Plain channels (no rows or blocked), top | 40 um | 20.16 um between partitions (their halos); 3.78 um elsewhere | `make top-floorplan-check`, E7 |
| Rows without cells, top (no limit) | - | largest square 102.06 um placed, 79.38 um final, beside the drop buffer | `make top-floorplan-check`, E7 |
| core_clk setup, partition, slow corner | 0 ns slack | +0.302 ns, extracted, 5% OCV | partition SO9 |
| core_clk hold, partition, fast corner | 0 ns slack | +0.074 ns | partition SO9 |
| setup / hold, top (partition as its view) | 0 ns slack | +0.046 / +0.081 ns | top SO6 |
| setup / hold, flat, slow corner | 0 ns slack | +0.048 / +0.135 ns | flat, E7 |
| setup / hold, flat, fast corner | 0 ns slack | +0.075 / +0.061 ns | flat, E7 |
| Core clock skew, flat | 0.7 ns | 0.628 ns slow, 0.507 ns fast | flat, E7 |
| Insertion delay, flat | 5.1 ns | 3.411 to 4.039 ns slow, 1.484 to 1.991 ns fast | flat, E7 |
| Receive lane skew | 0.25 ns | +0.103 to +0.186 ns slow, +0.032 to +0.056 ns fast | flat, E7 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.089 to -0.059 ns slow, -0.037 to -0.026 ns fast | flat, E7 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.040 ns slow, 0.020 ns fast | flat, E7 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload` |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep` |
| Static IR drop, per level | 1.5% each | partition 0.11% VDD, 0.17% VSS; top 0.12% VDD, 0.17% VSS | SO9, SO6 |
| Static IR drop, levels added | 3% | 0.34% worst rail (VSS) | `make ir-sum` on SO9 and SO6 |
| DC current against the LEF | ratio 1 | 0.769 partition, 0.884 top (VSS Metal1) | `make em-part` on SO9, `make em-top` on SO6 |
| TopMetal2 spacing (TM2.bR) | 5 um | 35.36 um closest, 20 pairs | `make tm2-spacing`, E7 |
| Scan shift | every register | 981 in the partition; 3,924 + 3,311 + 30 + 239 + 84 at the top | `make scan-flush-part` (SO9), `make scan-flush-top` (E7) |
| RTL line / branch coverage | 90% | 99.44% / 99.01% (top bench) | `signoff --only coverage` |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | `signoff --only mutants` |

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
top on its 50% outline from synthesis to GDS with its ECO, the hand-off set
(`make handoff`) with its committed views in `handoff/`, the abstract check
against flat timing, and a planted fault for each of the project's own
checks (run only by `signoff run --release`).

Open, each with its cause in `runs/`:
- `make signoff` has not been run as one command. Its steps ran in order in
  a fresh clone with an empty build folder: `make part-final` and
  `make signoff-part` (SO10, SIGNOFF PASS with the record check), `make
  top-flow` (the top's netlist and DEF byte for byte those of E7), `make
  signoff-top` (SO7) and the own checks. SO7 passed 30 checks, its record
  check against SO6 and the DRC included, and failed only `rebuilt`, on the
  order of the Liberty views' timing groups; the hand-off now sorts them,
  and `signoff --only rebuilt` passes on both builds. The own checks there
  gave the results of E7;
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
- the kit's stricter antenna deck, run outside the command on the top's GDS
  of E7, finds four block inputs (three in `u_part3`, one in the rx buffer)
  with ratios of 220 to 266 against 200 (record top-08, section 7); it was
  not run on the partition's GDS;
- the planted faults have not yet been run by `signoff run --release`; the
  IR and EM faults read the sign-off's own output, so a release run needs
  those runs under another `--out`;
- the hand-off SPEF of each level is the platform's one nominal extraction,
  since the flow's extraction rules hold no slow or fast corner.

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
| `make signoff` | both levels from a clean build to GDS, the hand-off, the sign-off command on each and every own check (about 3.5 hours, outside CI) |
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
