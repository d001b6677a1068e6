# ============================================================================
# eco.tcl  Setup, hold and slew repair on the routed top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The constraints pass through unchanged. They are written before the
# tighter limits below enter the session.
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# From extract.tcl, run on the same database in a session of its own
read_spef $::env(EXTRACT_SPEF)
report_state before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set before [net_pins]

# Setup is repaired by sizing and pin swaps alone, since the SPEF does not
# cover the nets that a new buffer would make. The margin covers sign-off's
# maximum RC, which read the long exchange paths 0.5 ns worse than the
# nominal extraction here. Hold buffers sit on short nets beside their
# loads. The forwarded clock's cells are dont_touch and keep their match.
global_route -start_incremental
repair_timing -setup -sequence sizeup,swap -setup_margin 0.55 -match_cell_footprint \
    -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose

# Sign-off extracts about 12% more capacitance at the slow corner than the
# nominal rules give, so drivers within that of a limit count as over
set_max_transition 2.2 [current_design]
set_max_capacitance 0.26 [current_design]
upsize_overloaded_drivers

# An SRAM output may load 64 fF. One whose wire spans more than 150 um
# (about 45 fF of wire, which sign-off reads 12% heavier) drives it through
# a buffer beside the pin.
set index 0
foreach inst [instances_of $::sram_master] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] valid x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[um $span] <= 150.0} {
            continue
        }
        lassign [$iterm getAvgXY] valid x y
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
            -location [list [um $x] [um $y]] \
            -buffer_name sram_output_buffer_$index -net_name sram_output_$index
        incr index
    }
}
utl::info FLW 181 "$index SRAM outputs buffered"
detailed_placement
check_placement -verbose

utl::info FLW 180 "[destroy_changed_wires $before] nets rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

route_with_antennas [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
filler_placement $::env(FILL_CELLS)
check_placement

# global_connect passes over dont_touch cells, so they are released for it
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_cells $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held_cells {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
