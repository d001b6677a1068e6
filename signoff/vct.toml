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
