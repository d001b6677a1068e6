# ============================================================================
# vct_part.sdc  Partition constraints for func, shift and flow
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
# Clock
# ============================================================================

# core_clk
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 7.0765
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test mode
# ============================================================================

# Shift holds scan_en and test_mode at 1 so that every chain shifts and every
# reset pin follows core_rst_n. Functional mode holds both at 0.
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

# Loads in pF, the kit's unit: 10 fF of channel stage input and wire
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The channel stage registers of the top sit just outside the south pins. The
# top keeps 30% of the period for their clock-to-output, the wire along the
# south strip and the clock arrival difference between the levels.
set outside_fraction 0.30
set budget [expr {$outside_fraction * $core_period}]

# Update and readout commands
set command_inputs [get_ports {upd_valid upd_op[*] upd_word[*] upd_data[*] rd_valid rd_part[*] rd_addr[*] part_id[*]}]
set_input_delay {*}$outside -max $budget $command_inputs
set_input_delay {*}$outside -min 0.0     $command_inputs

# Readout data and status
set status_outputs [get_ports {upd_free part_idle rd_data_valid rd_data[*]}]
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0.0     $status_outputs

# Scan ports, a quarter of the period each way
set scan_budget [expr {0.25 * $core_period}]
set test_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay  {*}$outside -max $scan_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out]

# ============================================================================
# Reset
# ============================================================================

# In shift the tester drives core_rst_n in step with the shift clock and
# test_mode bypasses the synchronizer, so recovery and removal are timed
# from a port budget.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max $scan_budget [get_ports core_rst_n]
    set_input_delay {*}$outside -min 0.0          [get_ports core_rst_n]
} else {
    # core_rst_n is asserted at any time and released through the partition's
    # own synchronizer, so it gets the longest crossing bound of the
    # specification instead of a port budget, and no hold check. The zero
    # input delay only anchors the bound to core_clk.
    set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
    set_max_delay 7.0 -ignore_clock_latency -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
}
