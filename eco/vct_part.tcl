# ============================================================================
# vct_part.tcl  Release 1.1 ECO of the partition's routed database
# ============================================================================
#
# Starts from release 1.0's final database (copied in as 6_0_start) and
# writes 6_1_fill of the ECO variant, which the stock finishing steps take
# to 6_final and its GDS.
#
# The partition gets spare cells only. Its input gates, the hold buffers at
# the pins, are protected at the top: the rows at the pins hold about 2 um
# of fill each, too little for a diode beside each gate.

set ::project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $::project_root flow vct_part setup.tcl]
source [file join $::project_root eco common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set start [start_places]

remove_fillers
set before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The controller takes one group. Four more spread over the partition, each
# at the logic nearest to the centre of a quarter of the die, which falls
# in the two bands of lanes and bank logic beside the SRAM stack.
lassign [die_box] x0 y0 x1 y1
set spares 0
incr spares [spare_group ctrl {*}[anchor_of u_ctrl/*]]
set index 0
foreach {fx fy} {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75} {
    incr spares [spare_group spread$index {*}[anchor_of "" \
        [expr {$x0 + $fx * ($x1 - $x0)}] [expr {$y0 + $fy * ($y1 - $y0)}]]]
    incr index
}
utl::info FLW 311 "$spares spare cells in [expr {$index + 1}] groups"

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

place_and_route_change $start $before

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
