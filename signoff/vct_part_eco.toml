# ============================================================================
# vct_part_eco.toml  Sign-off configuration of the partition, release 1.1
# ============================================================================

include = ["signoff/vct_part.limits.toml", "signoff/vct_part.common.toml"]
design  = "designs/vct_part.json"

[files]
synth = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/1_2_yosys.v"
odb   = "build/flow/vct_part/results/ihp-sg13g2/vct_part/eco/6_final.odb"
gds   = "build/flow/vct_part/results/ihp-sg13g2/vct_part/eco/6_final.gds"

# ============================================================================
# ECO against release 1.0
# ============================================================================

[frozen]
start  = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the ECO adds spare cells, each with its own tie cell (spare_*)"

# Five groups of eleven spares, each with its tie cell. The router adds
# the 55 tie nets and moves at most two neighbours for each where it
# repairs its own spacing (specification, section 6.3).
[[goal]]
figure = "cells_added"
max    = 110

[[goal]]
figure = "nets_rerouted"
max    = 165

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# Partition Via1 cut over its limit
[[fault]]
name    = "em_part_via"
build   = "python3 tests/faults/raise_current.py build/checks/em/vct_part/VSS.current.csv Metal1 Metal2 0.6"
command = "make em-part"
says    = "EM FAIL worst ratio"
needs   = ["build/checks/em/vct_part/VDD.current.csv", "build/checks/em/vct_part/VSS.current.csv"]
release = true

# Partition scan register with its scan input tied off
[[fault]]
name    = "scan_flush_part_cut"
build   = "python3 tests/faults/tie_scan_pin.py build/flow/vct_part/results/ihp-sg13g2/vct_part/eco/6_final.v SCD 0"
command = "make scan-flush-part"
says    = "SCAN FLUSH FAIL"
needs   = ["build/flow/vct_part/results/ihp-sg13g2/vct_part/eco/6_final.v"]
release = true
