# ============================================================================
# vct.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/vct.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/vct/results/ihp-sg13g2/vct/base/1_2_yosys.v"
odb   = "build/flow/vct/results/ihp-sg13g2/vct/base/6_final.odb"
gds   = "build/flow/vct/results/ihp-sg13g2/vct/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vct.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vct.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "vct_part"
lef  = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/vct_part.lef"
gds  = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.gds"
lib  = { slow = "build/flow/vct_part/views/vct_part_slow.lib", fast = "build/flow/vct_part/views/vct_part_fast.lib", typical = "build/flow/vct_part/views/vct_part_typ.lib" }
report = "build/signoff/vct_part/report.json"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and are stitched after placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[23]"]
reason = "bit 23 is 0 in ID and unused in every other register, so the read data bit is constant 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field in bits 22, 23, 30 or 31; writes to them are ignored (interface, section 6)"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_drop.overflow_toggle", "u_drop.packet_error_toggle", "u_drop.publish_gray", "u_drop.read_gray",
          "u_drop.returned_toggle", "u_regs.cross_acknowledge", "u_regs.cross_request", "u_regs.id_write_refused",
          "u_regs.master", "u_ring_rx.write_gray", "u_ring_tx.collision_toggle",
          "u_ring_tx.rx_occupancy_error_toggle", "u_txq.publish_gray", "u_txq.read_gray"]
reason = "Gray pointers of the rx buffer, drop buffer and own-packet queue, status toggles, the register handshake's request and acknowledge, and the static master bit, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_txq.queue[*].entry_word"]
to     = ["u_txq.send_first", "u_txq.send_word"]
reason = "own-packet queue words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
to     = ["u_regs.cfg_rdata"]
reason = "read data held stable from the core side while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_address", "u_regs.request_wdata", "u_regs.request_write"]
reason = "request held stable from the host side while the synchronized request is high"

[[crossing]]
scheme = "static"
from   = ["u_regs.chip_id"]
reason = "chip id is written only while both ring domains are in reset (interface, section 6.1)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_part*.core_rst_n"]
modes  = ["func"]
reason = "each partition releases core_rst_n through its own synchronizer, which the partition's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from   = ["ring_rx_rst_n", "ring_tx_rst_n", "cfg_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "raw resets, asserted at any time and released by a synchronizer in each domain; a two-clock structure takes both of its domains' resets"

[[crossing]]
scheme = "other"
from   = ["ring_rx_rst_n", "ring_tx_rst_n", "cfg_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin in step with the shift clocks and holds released those that reach another domain"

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
command = "make top-floorplan-check"
says    = "FAIL  channels "
needs   = ["build/flow/vct/results/ihp-sg13g2/vct/base/3_place.odb"]
release = true

# A 60 um band of the south strip blocked for cells
[[fault]]
name    = "top_floorplan_plain_channel"
build   = "openroad -no_init -exit -threads 1 tests/faults/block_band.tcl"
command = "make top-floorplan-check"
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
