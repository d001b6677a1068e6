# ============================================================================
# check_clock_ndr.tcl  Clock non-default spacing on a routed database
# ============================================================================

# drt::check_drc applies no non-default spacing outside a routing worker,
# so the check runs the router's first iteration instead. On a database whose
# nets all carry wires it reroutes nothing and reports every marker. A
# second session repeats it with the rules at the kit's spacing, and only
# markers missing there count, so that the kit's own markers and the false
# ones at the workers' tile edges cancel out.

set database  [expr {[info exists ::env(NDR_CHECK_ODB)] ? $::env(NDR_CHECK_ODB) : ""}]
set work_dir  [expr {[info exists ::env(NDR_CHECK_DIR)] ? $::env(NDR_CHECK_DIR) : ""}]
set relaxed   [expr {[info exists ::env(NDR_CHECK_RELAXED)] && $::env(NDR_CHECK_RELAXED) eq "1"}]
set threads   [expr {[info exists ::env(NDR_CHECK_THREADS)] ? $::env(NDR_CHECK_THREADS) : 2}]

proc fail {message} {
    puts "CLOCK NDR FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Router report
# ----------------------------------------------------------------------------

# Three lines a marker: type, sources and box. Anything else stops the check.
proc read_markers {path} {
    if {![file exists $path]} {
        fail "no router report $path"
    }
    set markers {}
    set lines [split [string trimright [read [set channel [open $path]]] \n] \n]
    close $channel
    if {[llength $lines] == 1 && [lindex $lines 0] eq ""} {
        return {}
    }
    if {[llength $lines] % 3 != 0} {
        fail "$path has [llength $lines] lines, not three a marker"
    }
    foreach {type_line source_line box_line} $lines {
        if {![regexp {^violation type: (.+)$} $type_line -> type]
            || ![regexp {^\tsrcs:(.*)$} $source_line -> sources]
            || ![regexp {^\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                     $box_line -> x1 y1 x2 y2 layer]} {
            fail "unparsed marker in $path: [list $type_line $source_line $box_line]"
        }
        set names {}
        # Names keep the database's escapes, so the line is split, not read as a list
        foreach source [split [string trim [regsub -all {obstruction: } $sources {obstruction:- }]]] {
            if {$source eq ""} {
                continue
            }
            if {![regexp {^(net|inst|iterm|bterm|obstruction):(.+)$} $source -> kind name]} {
                fail "unparsed source '$source' in $path"
            }
            lappend names [list $kind $name]
        }
        lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] [lsort $names]]
    }
    return $markers
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {$database eq "" || $work_dir eq ""} {
    fail "NDR_CHECK_ODB and NDR_CHECK_DIR must be set"
}
if {![file exists $database]} {
    fail "no database $database"
}
file mkdir $work_dir
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [[ord::get_db] getTech] eq "NULL"} {
    fail "$database holds no block or technology"
}

# ----------------------------------------------------------------------------
# Relaxed run
# ----------------------------------------------------------------------------

# The rules keep their width and take the kit's spacing, as in the release
# 1.3 ECO, so that only the spacing differs between the runs
if {$relaxed} {
    set count 0
    foreach rule [$block getNonDefaultRules] {
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                $layer_rule setSpacing [$layer getSpacing]
                incr count
            }
        }
    }
    if {[catch {detailed_route -droute_end_iter 0 -verbose 1 \
                    -output_drc [file join $work_dir relaxed.rpt]} message]} {
        fail "relaxed router run: $message"
    }
    puts "CLOCK NDR RELAXED: $count layer rules at the kit's spacing"
    exit 0
}

# ----------------------------------------------------------------------------
# Nets with a rule
# ----------------------------------------------------------------------------

set rule_nets [dict create]
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set rule_nets [$net getName] [$rule getName]
    }
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[dict size $rule_nets] == 0} {
    fail "no net carries a non-default rule in $database"
}
if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] nets have no wires (first [lindex $unrouted 0]), the database is not routed"
}

proc source_label {source} {
    lassign $source kind name
    set block [ord::get_db_block]
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial]} {
                return "net $name (supply)"
            }
            if {[dict exists $::rule_nets $name]} {
                return "net $name ([dict get $::rule_nets $name])"
            }
            return "net $name"
        }
        inst {
            set inst [$block findInst $name]
            set master [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
            return "inst $name ($master)"
        }
        iterm {
            set iterm [$block findITerm $name]
            set master [expr {$iterm eq "NULL" ? "?" : [[[$iterm getInst] getMaster] getName]}]
            return "pin $name ($master)"
        }
        bterm {
            return "port $name"
        }
        default {
            return "blockage"
        }
    }
}

proc on_rule_net {source} {
    lassign $source kind name
    if {$kind eq "net"} {
        return [dict exists $::rule_nets $name]
    }
    if {$kind eq "iterm"} {
        set iterm [[ord::get_db_block] findITerm $name]
        return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL"
                      && [dict exists $::rule_nets [[$iterm getNet] getName]]}]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Taper zones
# ----------------------------------------------------------------------------

# The router routes a net with a rule at the kit's spacing within three
# pitches of each of its cell pins (on Metal1 pins, on Metal2 too), so that
# the pin can be reached at all. A marker touching such a zone of its own net
# is the router's design, and is counted apart. The zone is taken from the
# pin's box rather than from the router's access points, so it can be
# slightly larger than the router's own.
set dbu [$block getDbUnitsPerMicron]
set bottom_layer ""
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$block findTrackGrid $layer] ne "NULL"} {
        set bottom_layer [$layer getName]
        break
    }
}
set taper_zones [dict create]
foreach name [dict keys $rule_nets] {
    set zones {}
    foreach iterm [[$block findNet $name] getITerms] {
        set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$geometry getTechLayer]
        set reach [expr {3 * [$layer getPitch]}]
        set box [$iterm getBBox]
        set layers [list [$layer getName]]
        if {[$layer getName] eq $bottom_layer} {
            lappend layers [[[$layer getUpperLayer] getUpperLayer] getName]
        }
        lappend zones [list $layers [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    dict set taper_zones $name $zones
}

proc in_taper_zone {net layer box} {
    lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
    foreach zone [dict get $::taper_zones $net] {
        lassign $zone layers zx1 zy1 zx2 zy2
        if {$layer in $layers && $x1 <= $zx2 && $x2 >= $zx1 && $y1 <= $zy2 && $y2 >= $zy1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Router runs
# ----------------------------------------------------------------------------

set rule_report    [file join $work_dir rules.rpt]
set relaxed_report [file join $work_dir relaxed.rpt]
file delete -force $rule_report $relaxed_report

set relaxed_output [file join $work_dir relaxed.out]
catch {exec env NDR_CHECK_RELAXED=1 NDR_CHECK_ODB=$database NDR_CHECK_DIR=$work_dir \
           [info nameofexecutable] -no_splash -no_init -exit -threads $threads \
           [info script] > $relaxed_output 2>@1}
set relaxed_result [lindex [split [string trim [read [set channel [open $relaxed_output]]]] \n] end]
close $channel
if {![string match "CLOCK NDR RELAXED:*" $relaxed_result]} {
    fail "relaxed session ended with: $relaxed_result"
}
if {[catch {detailed_route -droute_end_iter 0 -verbose 1 -output_drc $rule_report} message]} {
    fail "router run: $message"
}

set with_rules [read_markers $rule_report]
set without_rules [read_markers $relaxed_report]
set category [$block findMarkerCategory DRC]
set stored [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$stored != [llength $with_rules]} {
    fail "the router stored $stored markers and reported [llength $with_rules]"
}

# ----------------------------------------------------------------------------
# Markers of the rules alone
# ----------------------------------------------------------------------------

set relaxed_keys [dict create]
foreach marker $without_rules {
    dict set relaxed_keys $marker 1
}
set violations {}
set other_new 0
set in_taper 0
foreach marker $with_rules {
    if {[dict exists $relaxed_keys $marker]} {
        continue
    }
    lassign $marker type layer box sources
    set rule_sources [lmap source $sources {expr {[on_rule_net $source] ? $source : [continue]}}]
    if {![string match *Spacing* $type] || [llength $rule_sources] == 0} {
        incr other_new
        continue
    }
    set clock [lindex $rule_sources 0]
    set tapered 0
    foreach source $rule_sources {
        lassign $source kind name
        if {$kind eq "iterm"} {
            set name [[[[ord::get_db_block] findITerm $name] getNet] getName]
        }
        if {[in_taper_zone $name $layer $box]} {
            set tapered 1
        }
    }
    if {$tapered} {
        incr in_taper
        continue
    }
    set others [lmap source $sources {expr {$source eq $clock ? [continue] : $source}}]
    set other [expr {[llength $others] == 0 ? "own wire" : [source_label [lindex $others 0]]}]
    lappend violations [list $layer [lindex $clock 1] $other $box]
}

puts [format "CLOCK NDR markers: %d with the rules, %d at the kit's spacing, %d nets with a rule" \
          [llength $with_rules] [llength $without_rules] [dict size $rule_nets]]
if {$in_taper > 0} {
    puts "CLOCK NDR note: $in_taper markers lie in the taper zones of their own net's pins"
}
if {$other_new > 0} {
    puts "CLOCK NDR note: $other_new further markers differ between the runs without a rule's spacing"
}
foreach violation [lsort -index 0 $violations] {
    lassign $violation layer clock other box
    puts [format "  %-9s %-44s %-60s (%s %s) (%s %s)" $layer $clock $other {*}$box]
}
if {[llength $violations] > 0} {
    puts "CLOCK NDR FAIL: [llength $violations] violations"
    exit 1
}
puts "CLOCK NDR PASS: 0 violations"
