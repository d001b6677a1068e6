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
