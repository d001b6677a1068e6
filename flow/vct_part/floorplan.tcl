# ============================================================================
# floorplan.tcl  Partition SRAM stack, column, pins and scan swap
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

lassign [core_box] core_llx core_lly core_urx core_ury
set row_height 3.78

# ----------------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------------

# Stack positions 0 (north) to 3 (south) in the bank order of setup.tcl
set banks [instances_of $::sram_master]
if {[llength $banks] != 4} {
    utl::error FLW 120 "expected four $::sram_master, found [llength $banks]"
}
set srams [lmap bank $::stack_banks {lindex $banks $bank}]
set master [[lindex $srams 0] getMaster]
set sram_height [um [$master getHeight]]
set halo $::sram_halo

# Two bands of equal height share what the stack leaves. SRAM1 and SRAM2
# stand back to back, so only their halos lie between them.
set free [expr {($core_ury - $core_lly) - 4 * $sram_height - 6 * $halo}]
set band [snap_down [expr {$free / 2.0}] $row_height]
if {$band < 5 * $row_height} {
    utl::error FLW 121 "core too low for the SRAM stack: bands of $band um"
}

# Pin edges face the bands: R0 has its pins on the south edge, MX on the north
set sram0_y [expr {$core_ury - $sram_height}]
set band_a_top [expr {$sram0_y - $halo}]
set band_a_bottom [expr {$band_a_top - $band}]
set sram1_y [expr {$band_a_bottom - $halo - $sram_height}]
set sram2_y [expr {$sram1_y - 2 * $halo - $sram_height}]
set sram3_y $core_lly

set placements [list \
    [list [lindex $srams 0] $sram0_y R0] \
    [list [lindex $srams 1] $sram1_y MX] \
    [list [lindex $srams 2] $sram2_y R0] \
    [list [lindex $srams 3] $sram3_y MX]]
foreach placement $placements {
    lassign $placement inst y orientation
    place_macro -macro_name [$inst getName] -location [list $core_llx $y] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 122 [format "%s %s at (%.2f, %.2f)" [$inst getName] $orientation [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Column
# ----------------------------------------------------------------------------

# Row cutting at the tapcell step clears the 10 um halos. The column
# keeps its full rows: band A keeps to its own region at global placement
# (band.tcl), so only its few buses use the column beside SRAM1 and SRAM2.
set sram_right [um [[[lindex $srams 0] getBBox] xMax]]
set column_left [expr {$sram_right + $halo}]
utl::info FLW 123 [format "bands %.2f um high, column %.2f um wide" $band [expr {$core_urx - $column_left}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# South edge at the foot of the column: commands from the west end, clock
# and resets in the middle, readout and status toward the east end
set south_pins [ports_matching {
    scan_in part_id* upd_valid upd_op* upd_word* upd_data* rd_valid rd_part* rd_addr*
    test_mode scan_en core_rst_n core_clk
    upd_free part_idle rd_data_valid rd_data* scan_out
}]
place_port_row $south_pins south $column_left $core_urx {Metal2 Metal4}

set all_ports [ports_matching *]
if {[llength $south_pins] != [llength $all_ports]} {
    utl::error FLW 124 "ports left unplaced: [lmap name $all_ports {expr {$name in $south_pins ? [continue] : $name}}]"
}

# ----------------------------------------------------------------------------
# Scan registers
# ----------------------------------------------------------------------------

replace_scan_flops scan_en
