# ============================================================================
# place.tcl  Scan chain stitching after global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One chain per clock, in placement order
foreach chain $::scan_chains {
    lassign $chain clock in_port out_port
    stitch_scan_chain $clock $in_port $out_port
}
estimate_parasitics -placement
