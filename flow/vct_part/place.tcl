# ============================================================================
# place.tcl  Scan chain stitching after global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One chain per clock, in placement order. Band A's registers come last,
# so the chain passes the column beside the stack only twice.
set boxes {}
set group [[ord::get_db_block] findGroup $::north_region]
if {$group ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

foreach chain $::scan_chains {
    lassign $chain clock in_port out_port
    stitch_scan_chain $clock $in_port $out_port $boxes
}
estimate_parasitics -placement
