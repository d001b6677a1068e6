# ============================================================================
# setup.tcl  Names and sizes shared by the partition's hooks
# ============================================================================

# ORFS sources each hook inside a procedure, so everything here is global.
set ::project_root [file normalize [file join [file dirname [info script]] .. ..]]
set ::level_sdc    [file join $::project_root constraints vct_part.sdc]

source [file join $::project_root flow common query.tcl]
source [file join $::project_root flow common pins.tcl]
source [file join $::project_root flow common scan.tcl]

# SRAM stack
set ::sram_master    RM_IHPSG13_1P_256x64_c2_bm_bist
set ::sram_halo      10.0

# Banks from north to south. With eight lanes, banks 0 and 2 share lanes 0
# to 3 and banks 1 and 3 share lanes 4 to 7, so each pair faces one band and
# its lanes need no wire across the stack.
set ::stack_banks    {0 2 1 3}

# Cells of band A: the banks of SRAM0 and SRAM1, with their operand and
# readout chains, and lanes 0 to 3 with their lanes' clock gate
set ::north_band_cells {^(banks\[[02]\]|lanes\[[0-3]\]|lane_groups\[0\])\.}
set ::north_region     band_a

# The gates that join both bands' readout words ahead of rd_data
set ::readout_region   readout
set ::readout_rows     5

# Metal5 straps over the SRAMs, TopMetal1 straps as supply pins
set ::sram_strap_width 2.0
set ::sram_strap_pitch 20.0
set ::top_strap_width  2.2
set ::top_strap_pitch  75.6

# Scan
set ::scan_chains {
    {core_clk scan_in scan_out}
}
