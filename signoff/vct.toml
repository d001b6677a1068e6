# ============================================================================
# vct.toml  Sign-off configuration of the top level, release 1.0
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
