# ============================================================================
# vct.sdc  Top-level constraints for func, shift and flow
# ============================================================================

# SIGNOFF_MODE selects func or shift. The flow reads this file without it and
# then leaves scan_en and test_mode free, so shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
    set core_period 40.0
    set ring_period 40.0
    set cfg_period  40.0
} else {
    set core_period 7.0765
    set ring_period 10.0
    set cfg_period  20.0
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ring_rx_clk, forwarded by the upstream chip
create_clock -name ring_rx_clk -period $ring_period [get_ports ring_rx_clk]

# ring_tx_clk and its inverted copy forwarded on ring_tx_fwd_clk
create_clock -name ring_tx_clk -period $ring_period [get_ports ring_tx_clk]
create_generated_clock -name ring_tx_fwd_clk -source [get_ports ring_tx_clk] \
    -divide_by 1 -invert [get_ports ring_tx_fwd_clk]
set_clock_uncertainty -setup 0.3  [get_clocks {ring_rx_clk ring_tx_clk ring_tx_fwd_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {ring_rx_clk ring_tx_clk ring_tx_fwd_clk}]

# cfg_clk
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6  [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test mode
# ============================================================================

# Shift holds scan_en and test_mode at 1 so that every chain shifts and every
# reset pin follows its port. Functional mode holds both at 0.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Loads in pF, the kit's unit. Ring outputs drive the pad ring's output
# pads (about 37 fF each), every other output 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports {ring_tx_data[*] ring_tx_frame ring_tx_fwd_clk}]
set_max_fanout 8 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside   [at_mean_arrival ring_rx_clk]
set tx_outside   [at_mean_arrival ring_tx_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Shift gives every port a quarter of the shift period
set shift_budget [expr {0.25 * $core_period}]

# Error reports from the backchannel block
set err_inputs [get_ports {err_valid err_first err_symbol[*] err_seq[*] err_data[*]}]
if {$mode eq "shift"} {
    set err_budget $shift_budget
} else {
    set err_budget 2.8
}
set_input_delay  {*}$core_outside -max $err_budget $err_inputs
set_input_delay  {*}$core_outside -min 0.0         $err_inputs
set_output_delay {*}$core_outside -max $err_budget [get_ports err_ready]
set_output_delay {*}$core_outside -min 0.0         [get_ports err_ready]

# Write-back to the precoder
set wb_outputs [get_ports {wb_valid wb_addr[*] wb_data[*]}]
if {$mode eq "shift"} {
    set wb_budget $shift_budget
} else {
    set wb_budget 3.2
}
set_output_delay {*}$core_outside -max $wb_budget $wb_outputs
set_output_delay {*}$core_outside -min 0.0        $wb_outputs

# Register port
set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
if {$mode eq "shift"} {
    set cfg_budget [expr {0.25 * $cfg_period}]
} else {
    set cfg_budget 10.0
}
set_input_delay  {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0.0         $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0         $cfg_outputs

# Ring receive, at the pins against the forwarded ring_rx_clk
set rx_inputs [get_ports {ring_rx_data[*] ring_rx_frame}]
if {$mode eq "shift"} {
    set_input_delay {*}$rx_outside -max [expr {0.25 * $ring_period}] $rx_inputs
    set_input_delay {*}$rx_outside -min 0.0 $rx_inputs
} else {
    set_input_delay -clock ring_rx_clk -max 5.8 $rx_inputs
    set_input_delay -clock ring_rx_clk -min 4.2 $rx_inputs
}

# Ring transmit, at the pins against the forwarded clock's falling edge.
# ring_tx_fwd_clk itself carries the generated clock, so it is the window's
# reference and takes no output delay of its own.
set tx_outputs [get_ports {ring_tx_data[*] ring_tx_frame}]
if {$mode eq "shift"} {
    set_output_delay {*}$tx_outside -max [expr {0.25 * $ring_period}] $tx_outputs
    set_output_delay {*}$tx_outside -min 0.0 $tx_outputs
} else {
    set_output_delay -clock ring_tx_fwd_clk -clock_fall -max -0.4 $tx_outputs
    set_output_delay -clock ring_tx_fwd_clk -clock_fall -min 0.4  $tx_outputs

    # Data and forwarded clock leave on the same ring_tx_clk edge: the bits
    # through their registers, the forwarded falling edge through the
    # inverter. Setup and hold are therefore both checked against that
    # falling edge, not the next one: each bit within 0.4 ns of it. The
    # bench's downstream model samples every bit on the forwarded rising
    # edge, half a period later, and checks every packet it receives.
    set_multicycle_path -setup 0 -to $tx_outputs
    set_multicycle_path -hold -1 -to $tx_outputs
}

# Scan enable and test mode are held by case analysis in func and shift.
# The flow leaves them free so that shift paths get hold repair. Setup from
# them is cut there, since at the functional period they would ask for a
# 4 mm route to the west partition within a quarter period, and hold into
# the asynchronous ring and cfg domains, which they never switch against.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
if {$mode eq "flow"} {
    set_false_path -setup -from $test_controls
    set_false_path -hold -from $test_controls -to [get_clocks {ring_rx_clk ring_tx_clk ring_tx_fwd_clk cfg_clk}]
}

# Scan chains: 0 partitions and 1 top core on core_clk, 2 ring_rx_clk,
# 3 ring_tx_clk, 4 cfg_clk, a quarter of the period each way
set scan_budget [expr {0.25 * $core_period}]
set test_inputs [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$core_outside -max $scan_budget $test_inputs
set_input_delay  {*}$core_outside -min 0.0          $test_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0.0          [get_ports {scan_out[0] scan_out[1]}]

set ring_scan_budget [expr {0.25 * $ring_period}]
set_input_delay  {*}$rx_outside -max $ring_scan_budget [get_ports {scan_in[2]}]
set_input_delay  {*}$rx_outside -min 0.0               [get_ports {scan_in[2]}]
set_output_delay {*}$rx_outside -max $ring_scan_budget [get_ports {scan_out[2]}]
set_output_delay {*}$rx_outside -min 0.0               [get_ports {scan_out[2]}]
set_input_delay  {*}$tx_outside -max $ring_scan_budget [get_ports {scan_in[3]}]
set_input_delay  {*}$tx_outside -min 0.0               [get_ports {scan_in[3]}]
set_output_delay {*}$tx_outside -max $ring_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$tx_outside -min 0.0               [get_ports {scan_out[3]}]

set cfg_scan_budget [expr {0.25 * $cfg_period}]
set_input_delay  {*}$cfg_outside -max $cfg_scan_budget [get_ports {scan_in[4]}]
set_input_delay  {*}$cfg_outside -min 0.0              [get_ports {scan_in[4]}]
set_output_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$cfg_outside -min 0.0              [get_ports {scan_out[4]}]

# ============================================================================
# Resets
# ============================================================================

set reset_ports {core_rst_n ring_rx_rst_n ring_tx_rst_n cfg_rst_n}
set reset_clocks {core_clk ring_rx_clk ring_tx_clk cfg_clk}

if {$mode eq "shift"} {
    # In shift the tester drives each reset in step with the shift clocks and
    # test_mode bypasses the synchronizers, so recovery and removal are timed
    # from a port budget.
    set_input_delay {*}$core_outside -max $shift_budget [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0.0           [get_ports core_rst_n]
    set_input_delay {*}$rx_outside   -max $shift_budget [get_ports ring_rx_rst_n]
    set_input_delay {*}$rx_outside   -min 0.0           [get_ports ring_rx_rst_n]
    set_input_delay {*}$tx_outside   -max $shift_budget [get_ports ring_tx_rst_n]
    set_input_delay {*}$tx_outside   -min 0.0           [get_ports ring_tx_rst_n]
    set_input_delay {*}$cfg_outside  -max $shift_budget [get_ports cfg_rst_n]
    set_input_delay {*}$cfg_outside  -min 0.0           [get_ports cfg_rst_n]

    # Where a reset also reaches another domain (the far side of a two-clock
    # structure, a ring reset state synchronizer), the tester holds it
    # released for the whole shift, since no chain crosses domains. Those
    # paths keep their setup check at the shift period and lose their hold
    # and removal checks, which would compare the tester's edge with another
    # domain's clock tree.
    foreach port $reset_ports clock $reset_clocks {
        set others [get_clocks [lsearch -all -inline -not -exact $reset_clocks $clock]]
        set_false_path -hold -from [get_ports $port] -to $others
    }
} else {
    # The bound below counts from the port, so the resets take their clock
    # without the tree's mean arrival as a reference.
    set_input_delay -clock core_clk    0.0 [get_ports core_rst_n]
    set_input_delay -clock ring_rx_clk 0.0 [get_ports ring_rx_rst_n]
    set_input_delay -clock ring_tx_clk 0.0 [get_ports ring_tx_rst_n]
    set_input_delay -clock cfg_clk     0.0 [get_ports cfg_rst_n]

    # Resets are asserted at any time and released through a synchronizer in
    # each domain, and a two-clock FIFO takes both raw resets. They get the
    # specification's longest crossing bound and no hold check.
    set_max_delay 7.0 -ignore_clock_latency -from [get_ports $reset_ports]
    set_false_path -hold -from [get_ports $reset_ports]
}

# ============================================================================
# Crossings
# ============================================================================

# All four clocks are asynchronous. Every crossing passes a synchronizer, a
# Gray pointer or a held handshake word, so each gets a bound in place of a
# clock group, and no hold check, since its capture edge is arbitrary.

# In shift the tester runs every clock at 40 ns and drives the resets in
# step with them, so a reset port that reaches another domain (a two-clock
# structure, a reset state synchronizer) is timed at that period there, and
# the bounds start at flops only. The two-clock SRAMs are left out, since
# each is clocked by both sides of its crossing.
proc crossing_from {mode clock} {
    if {$mode ne "shift"} {
        return [get_clocks $clock]
    }
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            lappend flops $cell
        }
    }
    return $flops
}

# rx buffer write pointer, Gray coded into the two-stage synchronizer of the
# reader, and the forwarded-beat marks of the entries that the reader takes.
# 2 ns keeps the first read of a packet inside the seven-clock pass-through
# budget.
set_max_delay 2.0 -ignore_clock_latency -from [crossing_from $mode ring_rx_clk] -to [get_clocks ring_tx_clk]
set_false_path -hold -from [crossing_from $mode ring_rx_clk] -to [get_clocks ring_tx_clk]

# Own-packet queue and drop buffer, core side to ring_tx side: Gray pointers
# and flop FIFO words held while the pointer settles
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode core_clk] -to [get_clocks ring_tx_clk]
set_false_path -hold -from [crossing_from $mode core_clk] -to [get_clocks ring_tx_clk]

# Own-packet queue and drop buffer, ring_tx side to core side: Gray pointers
# and sticky status flags through synchronizers
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode ring_tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [crossing_from $mode ring_tx_clk] -to [get_clocks core_clk]

# Receiver status to the register file through synchronizers
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode ring_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [crossing_from $mode ring_rx_clk] -to [get_clocks core_clk]

# Register handshake, host to core: request through a synchronizer, address
# and data held stable until the acknowledge
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [crossing_from $mode cfg_clk] -to [get_clocks core_clk]

# Register handshake, core to host: acknowledge through a synchronizer, read
# data held stable while it is high
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [crossing_from $mode core_clk] -to [get_clocks cfg_clk]

# Chip id and master bit, written only while both ring domains are in reset
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode cfg_clk] -to [get_clocks ring_rx_clk]
set_false_path -hold -from [crossing_from $mode cfg_clk] -to [get_clocks ring_rx_clk]
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode cfg_clk] -to [get_clocks ring_tx_clk]
set_false_path -hold -from [crossing_from $mode cfg_clk] -to [get_clocks ring_tx_clk]

# Ring reset state to the host side, which refuses id writes outside reset
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode ring_rx_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [crossing_from $mode ring_rx_clk] -to [get_clocks cfg_clk]
set_max_delay 7.0 -ignore_clock_latency -from [crossing_from $mode ring_tx_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [crossing_from $mode ring_tx_clk] -to [get_clocks cfg_clk]
