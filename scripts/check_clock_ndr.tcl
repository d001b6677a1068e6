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
# Tapered shapes
# ----------------------------------------------------------------------------

# Near each pin the router draws a net with a rule at the kit's width and
# spacing, so that the pin can be reached, and stores such a path without
# the rule (TAPER in DEF). A later router session judges those shapes by the
# full rule. A marker is counted apart when every shape of its rule net that
# touches it is tapered, or when it touches only the net's own cell pins.
# A marker on a shape drawn with the rule, or on nothing of the net, fails.
# The shapes are read before the router runs.
#
# A marker whose only source is the rule net itself lies between two shapes
# of that net, such as the notch of a jog near a pin: the rule's spacing
# keeps other nets off the clock, and two shapes of one net couple nothing.
# The kit's own spacing between them is the command's DRC to judge, as for
# every marker that both sessions find. These markers are counted apart
# too. Release 1.5's top had one, a notch 0.28 um wide on
# Metal2 between a wire of clknet_0_u_err_rx/upd_clock drawn with the rule
# and its own tapered jog (record release-15).
set opcode_names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set patch_opcode 14

proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]

    # Segments and vias, path by path
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set tapered [expr {[$path cget -rule] eq "NULL"}]
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set box [$shape getBox]
                lappend shapes [list [[$shape getTechLayer] getName] $tapered \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set point [$path_shape cget -point]
            set x [$point getX]
            set y [$point getY]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                lappend shapes [list [$layer getName] $tapered \
                                    [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
        }
    }

    # Patches: the path iterator skips them, and the decoder cannot return
    # their offsets to Tcl, so those are read from the raw wire in order
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set tapered 1
    set point {}
    while {1} {
        set opcode [lindex $::opcode_names [$decoder next]]
        switch $opcode {
            PATH - JUNCTION - SHORT - VWIRE {
                set tapered 1
            }
            RULE {
                set tapered 0
            }
            POINT {
                set point [$decoder getPoint]
            }
            POINT_EXT {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            RECT {
                if {[llength $point] != 2} {
                    fail "patch without a point in [$net getName]"
                }
                lappend patches [list [[$decoder getLayer] getName] $tapered {*}$point]
            }
            END_DECODE {
                break
            }
        }
    }
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == $::patch_opcode} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        }
    }
    if {[llength $offsets] != [llength $patches]} {
        fail "[$net getName]: [llength $patches] patches decoded, [llength $offsets] in the wire"
    }
    foreach patch $patches offset $offsets {
        lassign $patch layer tapered x y
        lassign $offset dx1 dy1 dx2 dy2
        lappend shapes [list $layer $tapered [expr {$x + $dx1}] [expr {$y + $dy1}] \
                            [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
    return $shapes
}

set dbu [$block getDbUnitsPerMicron]
set rule_shapes [dict create]
set tapered_count 0
set rule_count 0
foreach name [dict keys $rule_nets] {
    set shapes [wire_shapes [$block findNet $name]]
    dict set rule_shapes $name $shapes
    foreach shape $shapes {
        if {[lindex $shape 1]} {
            incr tapered_count
        } else {
            incr rule_count
        }
    }
}
if {$rule_count == 0} {
    fail "no shape of a net with a rule is drawn with its rule"
}

# rule, tapered, pin or none: what of the net touches the marker's box
proc marker_class {net layer box} {
    lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
    set touches {}
    foreach shape [dict get $::rule_shapes $net] {
        lassign $shape shape_layer tapered sx1 sy1 sx2 sy2
        if {$shape_layer eq $layer && $sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
            lappend touches $tapered
        }
    }
    if {0 in $touches} {
        return rule
    }
    if {[llength $touches] > 0} {
        return tapered
    }
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne $layer} {
                    continue
                }
                set pin_box [$iterm getBBox]
                if {[$pin_box xMin] <= $x2 && [$pin_box xMax] >= $x1
                    && [$pin_box yMin] <= $y2 && [$pin_box yMax] >= $y1} {
                    return pin
                }
            }
        }
    }
    return none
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
set on_tapered 0
set on_pins 0
set on_own_net 0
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
    set classes {}
    foreach source $rule_sources {
        lassign $source kind name
        if {$kind eq "iterm"} {
            set name [[[[ord::get_db_block] findITerm $name] getNet] getName]
            lappend classes pin
        } else {
            lappend classes [marker_class $name $layer $box]
        }
    }
    if {"rule" ni $classes && "none" ni $classes} {
        if {"tapered" in $classes} {
            incr on_tapered
        } else {
            incr on_pins
        }
        continue
    }
    set others [lmap source $sources {expr {$source eq $clock ? [continue] : $source}}]
    if {[llength $others] == 0} {
        incr on_own_net
        continue
    }
    lappend violations [list $layer [lindex $clock 1] [source_label [lindex $others 0]] $box]
}

puts [format "CLOCK NDR markers: %d with the rules, %d at the kit's spacing, %d nets with a rule" \
          [llength $with_rules] [llength $without_rules] [dict size $rule_nets]]
puts "CLOCK NDR shapes: $tapered_count tapered, $rule_count with the rule"
if {$on_tapered + $on_pins > 0} {
    puts "CLOCK NDR note: $on_tapered markers on tapered shapes and $on_pins on cell pins of their own net"
}
if {$on_own_net > 0} {
    puts "CLOCK NDR note: $on_own_net markers between shapes of their own net alone"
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
