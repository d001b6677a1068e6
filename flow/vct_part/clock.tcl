# ============================================================================
# clock.tcl  Port budgets and repair once the tree is built
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again before the repair that the flow's own tree step skipped.
set ::clock_tree_built 1
read_sdc $::level_sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
