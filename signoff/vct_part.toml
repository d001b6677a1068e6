# ============================================================================
# vct_part.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/vct_part.limits.toml"
design  = "designs/vct_part.json"

[files]
synth = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/1_2_yosys.v"
odb   = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb"
gds   = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vct_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vct_part.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench is the top's, whose ring buffers are the kit's two-port SRAM
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Port budgets
# ============================================================================

# The top's channel stage registers sit beside the partition's south pins
# and keep 30% of the period for their side, in either mode
[[timing.port]]
name = ["upd_valid", "upd_op*", "upd_word*", "upd_data*", "rd_valid", "rd_part*", "rd_addr*", "part_id*"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["upd_free", "part_idle", "rd_data_valid", "rd_data*"]
output_pct = [0.0, 30.0]

# Scan ports, and the reset in shift, a quarter of the period each way
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_pct = [0.0, 25.0]

# Channel stage drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops replace plain flops and are stitched after placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "raw reset, asserted at any time, released by the partition's own synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives every reset pin in step with the shift clock"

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
build   = "python3 tests/faults/tie_scan_pin.py build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.v SCD 0"
command = "make scan-flush-part"
says    = "SCAN FLUSH FAIL"
needs   = ["build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.v"]
release = true
