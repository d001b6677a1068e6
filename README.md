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

The partition `vct_part` is signed off at its own level: the whole
`signoff run signoff/vct_part.toml` gives SIGNOFF PASS (29 checks, run SO7 in
`runs/index.rst`). The top level `vct` is carried to GDS through its ECO
(run E4, record top-07), and its whole `signoff run signoff/vct.toml` gives
SIGNOFF PASS (31 checks, run SO4), with the partition's own sign-off passed
as the `levels` check requires. Both levels are therefore signed off by the
command. The project's own checks pass on E4: flat timing of both
levels at both corners in both modes, the per-lane skew table, the top's scan
flush through all five chains, DC currents, TopMetal2 spacing, the metal
areas along the partition edges and the top's floorplan check. Figures come
from commit `14de9ff` (the layout and sign-off runs; later commits add the
hand-off target and documents) and the runs that `runs/index.rst` lists.

RTL freeze: the RTL is frozen at commit `17dc7a6`, the last one that changed
`rtl/`. Both levels' layouts, the bench and the sign-off runs rest on it, and
CI runs coverage with the function checks.

The table below compares the targets of the requirements with what has been
measured. "Flat" figures come from `make flat-timing`, which reads both
levels' final netlists and extracted SPEF into one session, one corner and
mode at a time.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, partition, slow corner | 0 ns slack | +0.118 ns, extracted, 5% OCV | partition SO7 |
| core_clk hold, partition, fast corner | 0 ns slack | +0.059 ns | partition SO7 |
| setup / hold, top (partition as its view) | 0 ns slack | +0.023 / +0.036 ns | top SO4 |
| setup / hold, flat, slow corner | 0 ns slack | +0.031 / +0.096 ns | flat, E4 |
| setup / hold, flat, fast corner | 0 ns slack | +0.056 / +0.044 ns | flat, E4 |
| Core clock skew, flat | 0.7 ns | 0.651 ns slow, 0.476 ns fast | flat, E4 |
| Insertion delay, flat | 5.1 ns | 3.451 to 4.102 ns slow | flat, E4 |
| Receive lane skew | 0.25 ns | -0.058 to +0.106 ns slow, -0.019 to +0.060 ns fast | flat, E4 |
| Transmit bit to forwarded falling edge | 0.4 ns | -0.116 to -0.040 ns slow, -0.052 to -0.004 ns fast | flat, E4 |
| rx buffer write clock to capture clocks | 0.25 ns | 0.058 ns slow, 0.032 ns fast | flat, E4 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload` |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.54 | bench `workload`, `phase_sweep` |
| Static IR drop, per level | 1.5% each | 0.14% partition, 0.12% top | SO7, SO4 |
| Static IR drop, levels added | 3% | 0.26% worst rail (VSS) | `make ir-sum` on SO7 and SO4 |
| DC current against the LEF | ratio 1 | 0.622 partition, 0.499 top (Metal1) | `make em-part`, `make em-top` |
| Utilization (ceiling) | 53% / 50% | 47.4% partition placed, 35.8% top final | partition P16, top E4 |
| Cell-free channels | 40 um | 20.16 um between partitions and SRAMs | `make top-floorplan-check` |
| TopMetal2 spacing (TM2.bR) | 5 um | 35.36 um closest, 22 pairs | `make tm2-spacing` |
| Scan shift | every register | 981 in the partition; 3,924 + 3,311 + 30 + 239 + 84 at the top | `make scan-flush-part`, `make scan-flush-top` |
| RTL line / branch coverage | 90% | 99.44% / 99.01% (top bench) | `signoff --only coverage` |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | `signoff --only mutants` |

The first synthesis gave 4,124 standard cells per partition with
`LANES = 8` (80,469 um2, 60% of it flip-flops) and 3,308 with `LANES = 4`
(70,566 um2), against the 12,000 that the requirements estimated. Eight
lanes is the nearer count and the one that meets the throughput, so it
stays. The top has 17,396 cells of its own after synthesis and 24,266 in
its final layout, fill aside. The whole design is about 45,000 placed cells
against the estimated 61,000.

Closed: specification and interface, review table with the top floorplan's
review, ring protocol models, reference model, RTL of every unit (frozen),
the self-checking bench (eleven runs, all passing, also from random starts),
the four-state check, constraints for both modes and levels, the partition
from synthesis to GDS with its sign-off, the top from synthesis to GDS with
its ECO, both levels' own checks, the hand-off views (`make handoff`).

Open, each with its cause in `runs/` (`signoff/pending` has no row, since
nothing fails):
- `make signoff` has not yet been run end to end from a clean checkout; each
  stage ran through its own target;
- the mutant survivors, which no port sequence can show (specification,
  section 9.3);
- the receive lanes and the core clock are aligned by the ECO from measured
  arrivals, not by the tree step, whose placement estimates miss the routed
  layout by up to 0.5 ns (record top-07);
- the sign-off DRC treats each partition as a black box at the top; at the
  partitions' pin accesses the command's checked layout had lost via cells
  and showed 5 minimum-area errors in an earlier, stopped run (SO1), while
  the flow's GDS is clean there by `make edge-area`;
- density was not checked by the command, and the kit's stricter antenna
  deck was not run on the top's GDS.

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
| `make handoff` | GDS, netlists, SPEF, SDC, LEF and Liberty of both levels and the lane tables, in `build/handoff` |
| `make signoff` | both levels from a clean build to GDS, the sign-off command on each and every own check (hours, outside CI) |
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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and their records |
