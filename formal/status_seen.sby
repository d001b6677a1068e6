# ============================================================================
# status_seen.sby  Proof of gated banks and STATUS bit 14 in vct_regs
# ============================================================================

[tasks]
prove       rtl  proof
cover       rtl  reach
selftest         proof
inverted         proof

[options]
# The read data check pulls the Walsh banks in, so each base case step
# beyond 12 costs seconds. Induction closes within 8 steps.
proof: mode prove
proof: depth 12
reach: mode cover
reach: depth 24
multiclock on

[engines]
smtbmc z3

[script]
# Internal nets of vct_regs become ports for the wrapper
read_slang --top vct_regs vct_regs.v vct_reset_sync.v vct_sync.v vct_clock_gate.v sg13g2_slgcp_1.v
expose vct_regs/w:exchange_timeout_seen vct_regs/w:clear_status vct_regs/w:access vct_regs/w:request_write vct_regs/w:request_address vct_regs/w:request_wdata vct_regs/w:core_rdata vct_regs/w:read_value vct_regs/w:step_shadow vct_regs/w:ring_toggle_late vct_regs/w:ring_event_mask vct_regs/w:ring_toggle_seen vct_regs/w:ring_sticky
read -formal status_seen.sv
prep -top status_seen

[files]
rtl:      vct_regs.v ../rtl/vct_regs.v
selftest: vct_regs.v ../build/formal/selftest/vct_regs.v
inverted: vct_regs.v ../build/formal/inverted/vct_regs.v
../rtl/vct_reset_sync.v
../rtl/vct_sync.v
../rtl/vct_clock_gate.v
../tb/sg13g2_slgcp_1.v
status_seen.sv
