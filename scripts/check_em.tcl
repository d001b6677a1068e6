# ============================================================================
# check_em.tcl  Supply currents against the LEF's DC current limits
# ============================================================================

# Run with tclsh from the project root:
#   tclsh scripts/check_em.tcl -lef TECH_LEF NET.current.csv ...
# The limits are the technology LEF's DCCURRENTDENSITY AVERAGE values, in mA
# per um of width on routing layers and in mA per cut on cut layers. Every
# wire is taken at its layer's minimum width and every via at a single cut,
# so a ratio here is never below the true one.
set lef_file  ""
set csv_files {}
set arguments $argv
while {[llength $arguments] > 0} {
    set arguments [lassign $arguments word]
    switch -glob -- $word {
        -lef    { set arguments [lassign $arguments lef_file] }
        -*      { puts "EM FAIL unknown option $word"; exit 1 }
        default { lappend csv_files $word }
    }
}

proc fail {message} {
    puts "EM FAIL $message"
    exit 1
}

if {$lef_file eq "" || ![file readable $lef_file]} {
    fail "technology LEF '$lef_file' not readable"
}
if {[llength $csv_files] == 0} {
    fail "no current file given"
}

# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

# Layer blocks only: a via definition names its layers with a semicolon
set handle [open $lef_file]
set line_number 0
set layer ""
set layer_order {}
while {[gets $handle line] >= 0} {
    incr line_number
    regsub {#.*$} $line "" line
    if {$layer eq ""} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            lappend layer_order $name
            set layer_type($name) ""
        }
        continue
    }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        set layer_type($layer) $type
    } elseif {[regexp {^\s*WIDTH\s+([0-9.eE+-]+)\s*;\s*$} $line -> width]} {
        if {![info exists layer_width($layer)]} {
            set layer_width($layer) $width
        }
    } elseif {[regexp {DCCURRENTDENSITY} $line]} {
        if {![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*$} $line -> density]
            || ![string is double -strict $density]} {
            fail "$lef_file:$line_number: DCCURRENTDENSITY form not understood: [string trim $line]"
        }
        set layer_limit($layer) $density
    }
}
close $handle

# Cut layer between each pair of neighbouring routing layers
set routing_layers {}
set pending_cut ""
foreach name $layer_order {
    switch -- $layer_type($name) {
        ROUTING {
            if {[llength $routing_layers] > 0 && $pending_cut ne ""} {
                set cut_between([lindex $routing_layers end],$name) $pending_cut
            }
            lappend routing_layers $name
            set pending_cut ""
        }
        CUT {
            set pending_cut $name
        }
    }
}
if {[llength $routing_layers] == 0} {
    fail "no routing layers in $lef_file"
}

puts "Limits from [file tail $lef_file] (AVERAGE, no temperature given in the LEF):"
foreach name $layer_order {
    if {[info exists layer_limit($name)]} {
        if {$layer_type($name) eq "ROUTING"} {
            puts [format "  %-10s %6.2f mA/um   minimum width %5.2f um" $name $layer_limit($name) \
                [expr {[info exists layer_width($name)] ? $layer_width($name) : 0}]]
        } else {
            puts [format "  %-10s %6.2f mA/cut" $name $layer_limit($name)]
        }
    }
}

# ----------------------------------------------------------------------------
# Current files
# ----------------------------------------------------------------------------

set columns {{Node0 Layer} {Node0 X location} {Node0 Y location} {Node1 Layer}
             {Node1 X location} {Node1 Y location} Current}
set report_rows {}
set worst_ratio -1.0
set worst_place ""

foreach csv_file $csv_files {
    if {![file readable $csv_file]} {
        fail "current file '$csv_file' not readable"
    }
    set net [lindex [split [file tail $csv_file] .] 0]
    set handle [open $csv_file]
    set header [split [string trim [gets $handle]] ,]
    set field_count [llength $header]
    foreach column $columns {
        set index [lsearch -exact $header $column]
        if {$index < 0} {
            fail "$csv_file: no column '$column' in header '[join $header ,]'"
        }
        set column_index($column) $index
    }

    array unset worst
    set line_number 1
    set rows 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split [string trim $line] ,]
        if {[llength $fields] != $field_count} {
            fail "$csv_file:$line_number: [llength $fields] fields, header has $field_count"
        }
        set values {}
        foreach column $columns {
            set value [string trim [lindex $fields $column_index($column)]]
            if {[string match *Layer $column]} {
                if {[lsearch -exact $routing_layers $value] < 0} {
                    fail "$csv_file:$line_number: layer '$value' not a routing layer of the LEF"
                }
            } elseif {![string is double -strict $value] || [string match -nocase *n* $value]} {
                fail "$csv_file:$line_number: '$value' in '$column' not a number"
            }
            lappend values $value
        }
        lassign $values layer0 x0 y0 layer1 x1 y1 current
        set milliamperes [expr {abs($current) * 1000.0}]

        # Wires at minimum width, vias at one cut
        if {$layer0 eq $layer1} {
            set layer $layer0
            if {![info exists layer_limit($layer)] || ![info exists layer_width($layer)]} {
                fail "$csv_file:$line_number: no current limit or width for $layer"
            }
            set limit [expr {$layer_limit($layer) * $layer_width($layer)}]
        } else {
            set lower [expr {min([lsearch $routing_layers $layer0], [lsearch $routing_layers $layer1])}]
            set pair "[lindex $routing_layers $lower],[lindex $routing_layers [expr {$lower + 1}]]"
            if {![info exists cut_between($pair)]
                || [lsort [list $layer0 $layer1]] ne [lsort [split $pair ,]]} {
                fail "$csv_file:$line_number: no single cut layer between $layer0 and $layer1"
            }
            set layer $cut_between($pair)
            if {![info exists layer_limit($layer)]} {
                fail "$csv_file:$line_number: no current limit for $layer"
            }
            set limit $layer_limit($layer)
        }
        set ratio [expr {$milliamperes / $limit}]
        if {![info exists worst($layer)] || $ratio > [lindex $worst($layer) 0]} {
            set worst($layer) [list $ratio $milliamperes $limit $x0 $y0 $line_number]
        }
        incr count($net,$layer)
        incr rows
    }
    close $handle
    if {$rows == 0} {
        fail "$csv_file: no segments"
    }

    foreach layer $layer_order {
        if {[info exists worst($layer)]} {
            lassign $worst($layer) ratio milliamperes limit x y line_number
            lappend report_rows [list $net $layer $count($net,$layer) $milliamperes $limit $ratio $x $y $line_number]
            if {$ratio > $worst_ratio} {
                set worst_ratio $ratio
                set worst_place "$net $layer at ($x, $y), line $line_number"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Worst segment of each net and layer:"
puts [format "  %-5s %-10s %8s %12s %10s %7s  %s" net layer segments current_mA limit_mA ratio "place (um)"]
foreach row $report_rows {
    lassign $row net layer segments milliamperes limit ratio x y line_number
    puts [format "  %-5s %-10s %8d %12.5f %10.4f %7.3f  (%s, %s)%s" $net $layer $segments \
        $milliamperes $limit $ratio $x $y [expr {$ratio > 1.0 ? "  OVER" : ""}]]
}
if {$worst_ratio > 1.0} {
    fail [format "worst ratio %.3f, %s" $worst_ratio $worst_place]
}
puts [format "EM PASS worst ratio %.3f, %s" $worst_ratio $worst_place]
