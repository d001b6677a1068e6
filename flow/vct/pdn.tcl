# ============================================================================
# pdn.tcl  Top grid on TopMetal2 joining the partitions and SRAMs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# global_connect passes over dont_touch cells, such as the forwarded
# clock's matched pair, so they are released for it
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

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# TopMetal2 straps run the length of the strip and end in the supply pins on
# the east and west edges. TopMetal1 straps feed the rows between them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::tm1_strap_width \
    -pitch $::tm1_strap_pitch -offset 13.6 \
    -spacing [expr {$::tm1_strap_pitch / 2 - $::tm1_strap_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $::tm2_strap_width \
    -pitch $::tm2_strap_pitch -offset 20.0 \
    -spacing [expr {$::tm2_strap_pitch / 2 - $::tm2_strap_width}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition's supply pins are its TopMetal1 straps, so the crossing
# TopMetal2 straps join them with vias alone.
define_pdn_grid -name partition -macro -cells $::partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Ring SRAMs
# ----------------------------------------------------------------------------

# Lying flat, the SRAMs' Metal4 supply pins run north to south, parallel to
# TopMetal1, so Metal5 straps cross them and reach the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $::sram_master -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::sram_strap_width \
    -pitch $::sram_strap_pitch -offset 4.0 -spacing [expr {$::sram_strap_pitch / 2 - $::sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
