# ============================================================================
# vct_eco.toml  Sign-off configuration of the top level, release 1.3
# ============================================================================

include  = ["signoff/vct.limits.toml", "signoff/vct.common.toml"]
design   = "build/eco/design.json"
patience = 4

# The patched RTL resynthesized with the top's flow settings, and the
# metal-only change on release 1.2's final database
[files]
synth = "build/eco/synth/results/ihp-sg13g2/vct/base/1_2_yosys.v"
odb   = "build/flow/vct/results/ihp-sg13g2/vct/eco13/6_final.odb"
gds   = "build/flow/vct/results/ihp-sg13g2/vct/eco13/6_final.gds"

# ============================================================================
# Metal-only change
# ============================================================================

[frozen]
start  = "build/flow/vct/results/ihp-sg13g2/vct/base/6_final.odb"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 changes release 1.2's routed top in the metal and via layers alone, with the spares of the regs group (specification, section 6.4)"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Fifteen nets with new pins, up to two neighbours of each moved by the
# router, and the seven tie nets of the used spares (specification, 6.4)
[[goal]]
figure = "nets_rerouted"
max    = 52

# ============================================================================
# Partition
# ============================================================================

[[macro]]
name = "vct_part"
lef  = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/vct_part.lef"
gds  = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.gds"
lib  = { slow = "build/flow/vct_part/views/vct_part_slow.lib", fast = "build/flow/vct_part/views/vct_part_fast.lib", typical = "build/flow/vct_part/views/vct_part_typ.lib" }
report = "build/signoff/vct_part/report.json"

# ============================================================================
# Power
# ============================================================================

# The goals of release 1.2 (specification, section 3.3)
[[goal]]
figure = "clock_power_mw"
max    = 14.0

[[goal]]
figure = "power_mw"
max    = 63.5

# ============================================================================
# Hand-off views
# ============================================================================

# The committed views are release 1.3's, written from the change's
# database; release 1.2's stand under handoff/release-1.2
[[rebuilt]]
committed = "handoff/vct/*.lib"
built     = "build/handoff_eco/vct/*.lib"

[[rebuilt]]
committed = "handoff/vct/vct.lef"
built     = "build/handoff_eco/vct/vct.lef"

[[rebuilt]]
committed = "handoff/vct/*.sdc"
built     = "build/handoff_eco/vct/*.sdc"

[[rebuilt]]
committed = "handoff/vct/flat_timing_*_func.rst"
built     = "build/handoff_eco/vct/flat_timing_*_func.rst"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# Release 1.2's final netlist in place of the change's, under the patched
# bench at gate level
[[fault]]
name    = "bench_gate_release_12"
build   = "cp build/flow/vct/results/ihp-sg13g2/vct/base/6_final.v build/flow/vct/results/ihp-sg13g2/vct/eco13/6_final.v"
command = "make eco-bench-gate"
says    = "BENCH FAIL gate level"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/6_final.v",
           "build/flow/vct/results/ihp-sg13g2/vct/eco13/6_final.v",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.v"]
release = true

# Gate on a lone Metal1 plate between the western partitions of the
# change's GDS
[[fault]]
name    = "strict_antenna_gate"
build   = "python3 tests/faults/gate_on_plate.py build/flow/vct/results/ihp-sg13g2/vct/eco13/6_final.gds"
command = "make strict-antenna-top TOP_SHIP=build/flow/vct/results/ihp-sg13g2/vct/eco13"
says    = "markers on 1 gates, largest ratio"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/eco13/6_final.gds"]
release = true

# The same gate in the change's GDS, which then differs from release 1.2's
# on the base layers
[[fault]]
name    = "mask_diff_base_layer"
build   = "python3 tests/faults/gate_on_plate.py build/flow/vct/results/ihp-sg13g2/vct/eco13/6_final.gds"
command = "make eco-mask-diff"
says    = "MASK DIFF FAIL layers other than metal and via changed"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/6_final.gds",
           "build/flow/vct/results/ihp-sg13g2/vct/eco13/6_final.gds"]
release = true
