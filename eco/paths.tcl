# ============================================================================
# paths.tcl  Slack of the exchange-timeout register's paths, flat
# ============================================================================

# Run in sta from the project root, one corner and mode a session, like
# the flat timing check, after it has written both levels' netlists.
fconfigure stdout -buffering line
set fail_prefix "ECO PATHS FAIL"
source [file join [file dirname [info script]] .. scripts sta_common.tcl]

set corner       [option CORNER]
set mode         [option MODE func]
set top_netlist  [option TOP_NETLIST]
set top_spef     [option TOP_SPEF]
set part_netlist [option PART_NETLIST]
set part_spef    [option PART_SPEF]
set sdc_file     [option SDC constraints/vct.sdc]
set query        [option ECO_QUERY]

set libraries [corner_libraries $corner]
readable [list {*}$libraries $top_netlist $top_spef $part_netlist $part_spef $sdc_file $query]
source $query
set partitions [read_flat_design $libraries $top_netlist $part_netlist]
read_flat_parasitics $top_spef $part_spef $partitions

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    stop "$sdc_file: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set register spare_regs_dff0
set read_register u_regs/core_rdata\[14\]\$_DFFE_PN0P_
set groups [list \
    "exchange_timeout to the register"  [list -through [get_nets $eco_timeout_net] -to [get_pins $register/D]] \
    "clear_status to the register"      [list -through [get_nets $eco_clear_net] -to [get_pins $register/D]] \
    "the register to itself"            [list -from [get_pins $register/CLK] -to [get_pins $register/D]] \
    "shift into the register"           [list -to [get_pins $register/SCD]] \
    "the register to read data bit 14"  [list -from [get_pins $register/CLK] -to [get_pins $read_register/D]] \
    "read data bit 14, every path"      [list -to [get_pins $read_register/D]] \
    "shift out of the register"         [list -from [get_pins $register/CLK] -to [get_pins $eco_chain_next/SCD]] \
]

puts [format "%-36s %10s %10s" "paths ($corner, $mode)" "setup ns" "hold ns"]
foreach {label arguments} $groups {
    set slacks {}
    foreach delay {max min} {
        set path [find_timing_paths -path_delay $delay {*}$arguments]
        if {[llength $path] == 0} {
            lappend slacks "-"
        } else {
            lappend slacks [format "%.3f" [get_property [lindex $path 0] slack]]
        }
    }
    puts [format "%-36s %10s %10s" $label {*}$slacks]
}

# ----------------------------------------------------------------------------
# Clock pin
# ----------------------------------------------------------------------------

set clock_pin [get_pins $register/CLK]
puts [format "clock pin of the register: arrival %.3f ns, slew %.3f ns" \
    [get_property $clock_pin arrival_max_rise] [get_property $clock_pin slew_max]]
foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
    puts [format "  %-48s arrival %.3f ns, slew %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
puts "ECO PATHS DONE"
