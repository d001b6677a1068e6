# ============================================================================
# repair.tcl  Setup repair after placement buffering
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Long wires between the partitions' pin fields, driven by one small gate,
# read up to 1.6 ns slower once routed than placement predicts. Every wire
# over 400 um is buffered here, before setup repair.
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin 20 -cap_margin 20 -match_cell_footprint

# The stock flow repairs no timing before the tree once ABC buffers are
# removed, so setup is repaired here with ideal clocks.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns

# Repair buffers join the supply nets here, before the placement is checked
global_connect
