# ============================================================================
# vct_part.common.toml  Partition settings shared by both releases
# ============================================================================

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
