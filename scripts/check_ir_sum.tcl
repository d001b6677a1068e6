# ============================================================================
# check_ir_sum.tcl  Static IR drop summed over the levels
# ============================================================================

# Run with tclsh from the project root:
#   tclsh scripts/check_ir_sum.tcl ?-limit PCT? REPORT.json ...
# Each sign-off report gives the worst static drop of each rail at its own
# level. A partition's drop comes on top of the drop at its supply pins, so
# the rails' drops are added over the levels and held to the limit per rail.
package require json

set limit   3.0
set reports {}
set arguments $argv
while {[llength $arguments] > 0} {
    set arguments [lassign $arguments word]
    switch -glob -- $word {
        -limit  { set arguments [lassign $arguments limit] }
        -*      { puts "IR SUM FAIL unknown option $word"; exit 1 }
        default { lappend reports $word }
    }
}

proc fail {message} {
    puts "IR SUM FAIL $message"
    exit 1
}

if {![string is double -strict $limit] || $limit <= 0} {
    fail "limit '$limit' not a positive number"
}
if {[llength $reports] < 2} {
    fail "give the report of every level, [llength $reports] given"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The rails' drops stand in the items drop/NET of the check ir, as text that
# begins with the percentage. The figure ir_drop_pct, the worst rail, must
# agree with them.
set levels {}
set rails {}
foreach report $reports {
    if {![file readable $report]} {
        fail "report '$report' not readable"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {[catch {::json::json2dict $text} data]} {
        fail "$report: not JSON ($data)"
    }
    if {![dict exists $data name] || ![dict exists $data checks ir items]} {
        fail "$report: no IR check"
    }
    set level [dict get $data name]
    if {$level in $levels} {
        fail "$report: level $level given twice"
    }
    lappend levels $level
    set source($level) $report

    set level_rails {}
    foreach item [dict get $data checks ir items] {
        if {![dict exists $item name] || ![regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
            continue
        }
        if {![dict exists $item text]
            || ![regexp {^\s*([0-9.eE+-]+)\s*%} [dict get $item text] -> percent]
            || ![string is double -strict $percent]} {
            fail "$report: drop of $rail not understood in '[dict get $item text]'"
        }
        set drop($level,$rail) $percent
        lappend level_rails $rail
    }
    if {[llength $level_rails] == 0} {
        fail "$report: no rail drops in the IR check"
    }
    if {![dict exists $data figures ir_drop_pct]} {
        fail "$report: no figure ir_drop_pct"
    }
    set worst [tcl::mathfunc::max {*}[lmap rail $level_rails {set drop($level,$rail)}]]
    set figure [dict get $data figures ir_drop_pct]
    if {![string is double -strict $figure] || abs($figure - $worst) > 0.001} {
        fail "$report: ir_drop_pct $figure against a worst rail of $worst"
    }

    set level_rails [lsort $level_rails]
    if {[llength $rails] == 0} {
        set rails $level_rails
    } elseif {$rails ne $level_rails} {
        fail "$report: rails $level_rails, [lindex $levels 0] has $rails"
    }
}

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

puts "Worst static drop of each rail, % of the supply:"
set header [format "  %-8s" rail]
foreach level $levels {
    append header [format " %10s" $level]
}
puts "$header [format {%10s %8s} sum limit]"
set worst_sum -1.0
foreach rail $rails {
    set sum 0.0
    set row [format "  %-8s" $rail]
    foreach level $levels {
        set sum [expr {$sum + $drop($level,$rail)}]
        append row [format " %10.4f" $drop($level,$rail)]
    }
    puts "$row [format {%10.4f %8.2f} $sum $limit][expr {$sum > $limit ? {  OVER} : {}}]"
    if {$sum > $worst_sum} {
        set worst_sum $sum
        set worst_rail $rail
    }
}
puts "Reports:"
foreach level $levels {
    puts [format "  %-8s %s" $level $source($level)]
}
if {$worst_sum > $limit} {
    fail [format "%s drops %.4f %% over the levels, limit %g %%" $worst_rail $worst_sum $limit]
}
puts [format "IR SUM PASS worst rail %s, %.4f %% over the levels, limit %g %%" $worst_rail $worst_sum $limit]
