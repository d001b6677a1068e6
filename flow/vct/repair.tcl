# ============================================================================
# repair.tcl  Setup repair after placement buffering
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The stock flow repairs no timing before the tree once ABC buffers are
# removed, so setup is repaired here with ideal clocks.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns

# Repair buffers join the supply nets here, before the placement is checked
global_connect
