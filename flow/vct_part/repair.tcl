# ============================================================================
# repair.tcl  Setup repair after placement buffering
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The stock flow repairs no timing before the tree once ABC buffers are
# removed. Repairing setup here with ideal clocks keeps the tree step's
# repair short; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns

# The band regions have served global placement. Removing them lets the
# legalizer and the tree step put buffers wherever their nets need them.
foreach name [list $::north_region $::readout_region] {
    set group [[ord::get_db_block] findGroup $name]
    if {$group eq "NULL"} {
        continue
    }
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Repair buffers join the supply nets here, before the placement is checked
global_connect
