# ============================================================================
# band.tcl  Band regions for global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

lassign [core_box] core_llx core_lly core_urx core_ury
set halo $::sram_halo

set banks [instances_of $::sram_master]
set srams [lmap bank $::stack_banks {lindex $banks $bank}]
lassign [lmap sram $srams {um [[$sram getBBox] yMax]}] sram0_top sram1_top sram2_top sram3_top
set column_left [snap [expr {[um [[[lindex $srams 0] getBBox] xMax]] + $halo}] 0.48]

# Placement by wire length alone pulls a cell that joins both bands straight
# over the stack, where no vertical track exists. Band A's logic is held
# west of the column from SRAM2's top edge to the core top, so that it
# stays out of the halos and the gap between SRAM1 and SRAM2, whose rows
# are cut but which the placer counts as free. Every other cell keeps out of
# that box. The gates that join both bands' readout words are held in a few
# rows of the column at band B's lowest row, so band A's word comes down
# the column. The placer fences only voltage domain regions, so the regions
# are made as such, on the core's own supply, and removed before
# legalization (repair.tcl).
set north_box [list $core_llx $sram2_top $column_left $core_ury]

set row_height 3.78
set readout_bottom [expr {$sram3_top + $halo}]
set readout_top [expr {$readout_bottom + $::readout_rows * $row_height}]
set readout_box [list $column_left $readout_bottom $core_urx $readout_top]

# Readout gates are the drivers of the rd_data registers' inputs
set readout_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^rd_data\\?\[} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        set driver [output_iterm [[$inst findITerm D] getNet]]
        if {$driver ne "NULL"} {
            lappend readout_cells [$driver getInst]
        }
    }
}

set north_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $::north_band_cells [string map {\\ {}} [$inst getName]]]} {
        lappend north_cells $inst
    }
}

set regions [list \
    [list $::north_region $north_box $north_cells] \
    [list $::readout_region $readout_box $readout_cells]]
foreach region $regions {
    lassign $region name box cells
    create_voltage_domain $name -area $box
    set group [[ord::get_db_block] findGroup $name]
    foreach inst $cells {
        $group addInst $inst
    }
    utl::info FLW 125 [format "region %s {%s} holds %d cells" $name [lmap value $box {format %.2f $value}] [llength $cells]]
}
