# ============================================================================
# eco.tcl  Slew and hold repair on the routed partition
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The constraints pass through unchanged. They are written before the
# tighter limits below enter the session.
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Pins of every signal net with their cells' places, to find what moved
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

set ::eco_wire_buffer sg13g2_buf_4

# Drivers still over a slew or capacitance limit by the routed parasitics
# get the next drive strength of their function.
proc upsize_overloaded_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set resized {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {$name in $resized || [[sta::sta_to_db_net [get_nets -of_objects $driver]] getSigType] eq "CLOCK"} {
            continue
        }
        set master [get_property $inst ref_name]
        lappend resized $name
        if {[regexp {^(.*)_([0-9]+)$} $master -> function drive]} {
            set done 0
            foreach stronger {2 4 8 16} {
                set candidate ${function}_$stronger
                if {$stronger > $drive && [get_lib_cells -quiet */$candidate] ne ""} {
                    replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
                    utl::info FLW 161 "$name $master to $candidate"
                    set done 1
                    break
                }
            }
            if {$done} {
                continue
            }
        }

        # A hold delay cell drives the wire through a buffer beside it
        if {![string match sg13g2_dlygate* $master]} {
            continue
        }
        set net [get_nets -of_objects $driver]
        set location [[sta::sta_to_db_inst $inst] getLocation]
        set index [llength $resized]
        insert_buffer -buffer_cell $::eco_wire_buffer -net $net \
            -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
            -buffer_name eco_wire_buffer_$index -net_name eco_wire_$index
        utl::info FLW 162 "$name $master drives its net through $::eco_wire_buffer"
    }
    return [llength $resized]
}

proc report_state {label} {
    puts "eco $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# From extract.tcl, run on the same database in a session of its own
read_spef $::env(EXTRACT_SPEF)
report_state before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill goes first so that new and resized cells find room, and comes back
# once the wires are done.
remove_fillers
set before [net_pins]

# The SPEF covers the routed wires but not the nets that a new buffer
# would make, so setup is repaired by sizing and pin swaps alone. Its
# margin covers sign-off's maximum RC, which left two paths to the far
# fetch_sign registers 0.4 to 0.5 ns worse than the nominal extraction here. Hold
# buffers sit on short nets beside their loads. repair_design stays out:
# it counts antenna diodes as fanout and split the reset net behind the
# synchronizer into a buf_1 tree 0.6 ns slower than recovery allows.
global_route -start_incremental
repair_timing -setup -sequence sizeup,swap -setup_margin 0.55 -match_cell_footprint \
    -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose

# Sign-off extracts 12% more capacitance at the slow corner than the
# nominal rules give, so drivers within that of a limit count as over.
set_max_transition 2.2 [current_design]
set_max_capacitance 0.26 [current_design]
upsize_overloaded_drivers
detailed_placement
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires,
# so that the incremental global route and the detailed router redo them.
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
utl::info FLW 160 "$rerouted nets rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
                    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
