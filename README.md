# Picotee-VCT

Picotee-VCT is the sign-error vectoring coefficient tracker of a VDSL2 17a
vectoring chip, in IHP SG13G2 at 141.312 MHz. Four partitions correlate the
error signs of the chip's 16 victim lines with the Walsh pilot signs of all
64 lines of the vectoring group, each in four 256x64 SRAMs. After every pilot
sequence the top level exchanges the partial gradients with the three other
chips over a one-way ring, scales the gradients of its own columns by the
step size and writes them to the precoder. The design, its ports and its
registers are specified in `doc/spec.rst` and `doc/interface.rst`.

![Placed top level: four partitions along the north edge, the ring SRAM pair at the east end, the logic in the south strip](doc/images/vct_place.png)

## Status

The partition `vct_part` is signed off at its own level: the whole
`signoff run signoff/vct_part.toml` gives SIGNOFF PASS (29 checks, run SO6
in `runs/index.rst`). The top level `vct` is placed at full size and its clock
tree is built, but its global route still overflows (record top-06), so
its routing and whole sign-off are open and the design as a whole is not
signed off. Figures come from commit `d79dc4e` and the runs that
`runs/index.rst` lists.

The table below compares the targets of the requirements with what has been
measured so far.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, partition, slow corner | 0 ns slack | +0.118 ns routed, extracted, 5% OCV | partition SO6 |
| core_clk hold, partition, fast corner | 0 ns slack | +0.059 ns | partition SO6 |
| core_clk setup, top, slow corner | 0 ns slack | +0.01 ns placed (partition views) | top P6 |
| Cycles between sync symbols | 520 | 504.38 (mean over one sequence) | bench `workload` |
| Ring pass-through, pin to pin | 7 ring clocks | 5.20, worst 5.50 | bench `workload`, `phase_sweep` |
| Core clock skew, partition | 0.7 ns | 0.460 ns (sign-off), 0.597 ns over registers and SRAM pins | partition SO6, part-09 |
| Insertion delay, partition | 5.1 ns with the top | 1.50 ns slow corner | partition SO6 |
| Static IR drop, partition share | 1.5% | 0.14% | partition SO6 |
| DC current against the LEF | ratio 1 | 0.622 (Metal1) | `make em-part` |
| Scan shift, partition chain | every register | 981 of 981 in order | `make scan-flush-part` |
| Utilization (ceiling) | 53% / 50% | 47.4% partition, 28.9% top before the tree | partition P16, top P6 |
| Cell-free channels | 40 um | 20.16 um between partitions | top floorplan |
| Receive lane skew (estimate) | 0.25 ns | 0.016 ns slow, 0.020 ns fast, placement parasitics | top C9 |
| Transmit bit to forwarded edge (estimate) | 0.4 ns | +0.196 / -0.225 ns slow, placement parasitics | top C9 |
| Flat timing, flat skew, top IR, TM2.bR | see spec | not measured (top not routed) | |
| RTL line / branch coverage | 90% | 99.44% / 98.81% (top bench) | `signoff --only coverage` |
| Mutants of vct, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 | `signoff --only mutants` |

The first synthesis gave 4,124 standard cells per partition with
`LANES = 8` (80,469 um2, 60% of it flip-flops) and 3,308 with `LANES = 4`
(70,566 um2), against the 12,000 that the requirements estimated. Eight
lanes is the nearer count and the one that meets the throughput, so it
stays. The top has 17,402 cells of its own (about 305,000 um2; merge 5,861,
registers 3,459, exchange 1,609, transmit queue 1,432, error intake 1,394).
The whole design is about 34,000 cells against the estimated 61,000.

Closed: specification and interface, review table, ring protocol models,
reference model, RTL of every unit, the self-checking bench (ten runs, all
passing), the four-state check, constraints for both modes and levels, the
partition from synthesis to GDS with its sign-off, its scan flush and DC
current checks, the top placed, early sign-off checks of both levels, the
floorplan check.

Open, each with its cause in `signoff/pending` or `runs/`:
- the mutant survivors, which no port sequence can show (specification,
  section 9.3); the draw passes at exactly its bar of 26 of 30;
- the top's global route (east region congested; a floorplan with the ring
  SRAMs flat in the south strip routed in a trial), detailed route, GDS and
  whole sign-off, and the project's flat timing, flat skew, extracted lane
  skew table, IR sum across the levels and TopMetal2 spacing checks;
- the top reads the partition through views written from its placed or
  tree database, not from the signed-off one.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `make model` also needs rumur (Debian package).

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/vct.toml --only lock,design,bench,mutants`, the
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
| `make scan-flush-part`, `make em-part` | scan flush and DC current checks of the partition |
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
