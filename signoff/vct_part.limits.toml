# vct_part: one of four identical hardened partitions of the coefficient tracker
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                    # twice the planned 12,000 cells of a partition

[timing]
max_delay_ns = 7.0               # longest bound on an asynchronous input (the reset)

# Functional mode: core clock at 141.312 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.0765
uncertainty_ns = [0.05, 0.2]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 1.5                # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
