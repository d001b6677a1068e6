# ============================================================================
# vct_part.toml  Sign-off configuration of the partition, release 1.0
# ============================================================================

include = ["signoff/vct_part.limits.toml", "signoff/vct_part.common.toml"]
design  = "designs/vct_part.json"

[files]
synth = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/1_2_yosys.v"
odb   = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.odb"
gds   = "build/flow/vct_part/results/ihp-sg13g2/vct_part/base/6_final.gds"
