# ============================================================================
# status_seen.sby  Proof of STATUS bit 14 in vct_regs
# ============================================================================

[tasks]
prove       rtl  proof
cover       rtl  reach
selftest         proof

[options]
proof: mode prove
reach: mode cover
depth 24
multiclock on

[engines]
smtbmc z3

[script]
# Internal nets of vct_regs become ports for the wrapper
read_slang --top vct_regs vct_regs.v vct_reset_sync.v vct_sync.v vct_clock_gate.v sg13g2_slgcp_1.v
expose vct_regs/w:exchange_timeout_seen vct_regs/w:clear_status vct_regs/w:access vct_regs/w:request_write vct_regs/w:request_address vct_regs/w:core_rdata
read -formal status_seen.sv
prep -top status_seen

[files]
rtl:      vct_regs.v ../rtl/vct_regs.v
selftest: vct_regs.v ../build/formal/selftest/vct_regs.v
../rtl/vct_reset_sync.v
../rtl/vct_sync.v
../rtl/vct_clock_gate.v
../tb/sg13g2_slgcp_1.v
status_seen.sv
