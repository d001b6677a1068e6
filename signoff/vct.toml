# ============================================================================
# vct.toml  Sign-off configuration of the top level, release 1.4
# ============================================================================

include  = ["signoff/vct.limits.toml", "signoff/vct.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/vct/results/ihp-sg13g2/vct/base/1_2_yosys.v"
odb   = "build/flow/vct/results/ihp-sg13g2/vct/base/6_final.odb"
gds   = "build/flow/vct/results/ihp-sg13g2/vct/base/6_final.gds"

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

# Clock network at the typical corner on the workload activity, as in
# release 1.2, and the block with the idle register banks gated
# (specification, section 3.5)
[[goal]]
figure = "clock_power_mw"
max    = 14.0

[[goal]]
figure = "power_mw"
max    = 53.5

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# Partition readout valid at 100 times its RC
[[fault]]
name    = "flat_timing_readout_net"
build   = "python3 tests/faults/scale_spef_net.py build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.spef rd_data_valid 100"
command = "make flat-timing"
says    = "FLAT TIMING FAIL: setup"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/6_final.spef",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.spef",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb"]
release = true

# Partition clock entry at 5 times its RC
[[fault]]
name    = "flat_timing_partition_clock"
build   = "python3 tests/faults/scale_spef_net.py build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.spef core_clk 5"
command = "make flat-timing"
says    = "core_clk skew"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/6_final.spef",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.spef",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb"]
release = true

# Receive lane 3 at 20 times its RC
[[fault]]
name    = "flat_timing_rx_lane"
build   = "python3 tests/faults/scale_spef_net.py build/flow/vct/results/ihp-sg13g2/vct/base/6_final.spef ring_rx_data[3] 20"
command = "make flat-timing"
says    = "rx lane ring_rx_data[3]"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/6_final.spef",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.spef",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb"]
release = true

# East partition 40 um off its place
[[fault]]
name    = "top_floorplan_channel"
build   = "openroad -no_init -exit -threads 1 tests/faults/shift_partition.tcl"
command = "make top-floorplan-channels"
says    = "FAIL  channels "
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/3_place.odb"]
release = true

# A 60 um band of the south strip blocked for cells
[[fault]]
name    = "top_floorplan_plain_channel"
build   = "openroad -no_init -exit -threads 1 tests/faults/block_band.tcl"
command = "make top-floorplan-channels"
says    = "FAIL  plain_channels "
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/3_place.odb"]
release = true

# VDD drop over the sum of both shares
[[fault]]
name    = "ir_sum_vdd"
build   = "python3 tests/faults/raise_ir_drop.py VDD build/signoff/vct_part/report.json 1.45 build/signoff/vct/report.json 1.6"
command = "make ir-sum"
says    = "IR SUM FAIL VDD"
release = true

# Top Metal1 rail segment over its limit
[[fault]]
name    = "em_top_rail"
build   = "python3 tests/faults/raise_current.py build/checks/em/vct/VDD.current.csv Metal1 Metal1 0.25"
command = "make em-top"
says    = "EM FAIL worst ratio"
needs   = ["build/checks/em/vct/VDD.current.csv", "build/checks/em/vct/VSS.current.csv"]
release = true

# TopMetal2 line 3 um beside a strap
[[fault]]
name    = "tm2_spacing_line"
build   = "python3 tests/faults/tm2_close_line.py"
command = "make tm2-spacing"
says    = "TM2 SPACING FAIL"
release = true

# Small Metal4 pad beside a partition
[[fault]]
name    = "edge_area_pad"
build   = "python3 tests/faults/edge_small_pad.py"
command = "make edge-area"
says    = "EDGE AREA FAIL"
release = true

# Gate on a lone Metal1 plate between the western partitions
[[fault]]
name    = "strict_antenna_gate"
build   = "python3 tests/faults/gate_on_plate.py"
command = "make strict-antenna-top"
says    = "markers on 1 gates, largest ratio"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/6_final.gds"]
release = true

# Top scan register with its scan enable tied low
[[fault]]
name    = "scan_flush_top_enable"
build   = "python3 tests/faults/tie_scan_pin.py build/flow/vct/results/ihp-sg13g2/vct/base/6_final.v SCE 0"
command = "make scan-flush-top"
says    = "SCAN FLUSH FAIL"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/6_final.v",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.v"]
release = true

# Slow view of the top with ring_tx_frame 80 ps late
[[fault]]
name    = "abstract_check_stale_view"
build   = "python3 tests/faults/shift_liberty_arc.py build/handoff/vct/vct_slow.lib ring_tx_frame 0.08"
command = "make abstract-check"
says    = "ABSTRACT CHECK FAIL"
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/6_final.spef",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.spef",
           "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb",
           "build/checks/flat/vct.v", "build/checks/flat/vct_part.v"]
release = true

# Tie cell placed after routing with its output wire 0.28 um from a clock
# wire of the partition, inside the clock rule's 0.42 um
[[fault]]
name    = "clock_ndr_tie"
build   = "env FAULT_ODB=build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb openroad -no_splash -no_init -exit -threads 1 tests/faults/clock_ndr_cell.tcl"
command = "make clock-ndr-part"
says    = "CLOCK NDR FAIL: 1 violations"
needs   = ["build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb"]
release = true

# ============================================================================
# Hand-off views
# ============================================================================

# The committed views equal the ones make handoff writes from the finished
# layouts. The manifest is committed beside them but not compared, because
# the GDS and SPEF it sums carry the date they were written.
[[rebuilt]]
committed = "handoff/vct/*.lib"
built     = "build/handoff/vct/*.lib"

[[rebuilt]]
committed = "handoff/vct/vct.lef"
built     = "build/handoff/vct/vct.lef"

[[rebuilt]]
committed = "handoff/vct/*.sdc"
built     = "build/handoff/vct/*.sdc"

[[rebuilt]]
committed = "handoff/vct/flat_timing_*_func.rst"
built     = "build/handoff/vct/flat_timing_*_func.rst"
