# ============================================================================
# vct.tcl  Release 1.1 ECO of the top's routed database
# ============================================================================
#
# Starts from release 1.0's final database (copied in as 6_0_start) and
# writes 6_1_fill of the ECO variant. The session reads the partition's
# ECO views.
#
# Antenna repair: release 1.0's router saw no gate behind a hardened
# block's input, so four of them ended over the limit at the top (record
# eco-11, section 2). The session gives every input of the partitions and
# of the ring SRAMs a gate area, and the router's own check and repair
# then treat each net as built: a diode where the check fails, and the
# wire as it stands where it passes.

set ::project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $::project_root flow vct setup.tcl]
source [file join $::project_root eco common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set block [eco_block]
set start [start_places]

remove_fillers
set before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Hardened inputs
# ----------------------------------------------------------------------------

# The smallest gate behind a partition input is a hold delay cell's
# (sg13g2_dlygate4sd3_1, 0.1092 um2). The SRAM's LEF gives 0.20085 um2.
set_input_gate_area $::partition_master 0.0546 Metal1
set_input_gate_area $::sram_master 0.100425 Metal2
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_0_eco_antenna_start.rpt]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group at each unit where a late change is most likely: the register
# port and its decode, exchange and token control, the merge unit, and the
# ring framing of both directions. Eight more stand evenly along the south
# strip, each at the logic nearest to the strip's middle line.
set spares 0
foreach {group pattern} {regs u_regs/* xchg u_xchg/* merge u_merge/* ring_tx u_ring_tx/* ring_rx u_ring_rx/*} {
    incr spares [spare_group $group {*}[anchor_of $pattern]]
}
lassign [core_box] x0 y0 x1 y1
set strip_y [expr {([um [[[$block findInst u_part0] getBBox] yMin]] + $y0) / 2.0}]
for {set index 0} {$index < 8} {incr index} {
    incr spares [spare_group strip$index {*}[anchor_of "" \
        [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / 8.0}] $strip_y]]
}
utl::info FLW 322 "$spares spare cells in 13 groups"

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

place_and_route_change $start $before

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
