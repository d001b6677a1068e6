# ============================================================================
# clock_ndr_cell.tcl  Deliberate test bug placing a tie cell by a clock wire
# ============================================================================

# A deliberate test bug for the clock non-default spacing check. Run in
# openroad on a copy of a final database:
#   FAULT_ODB=copy.odb openroad -no_init -exit -threads 1 tests/faults/clock_ndr_cell.tcl
# The kit's cells draw on Metal1 only, where a clock net has shapes only at
# its own pins, all of them tapered, so a cell breaks a clock net's rule
# through the wire of its own pin. A tie cell is placed in fill
# after routing, as a spare's tie is, with its output pin under the Metal2
# track next to a clock wire with a rule, far from the clock net's pins. Its
# output gets a via and a Metal2 stub along that track, at the kit's track
# gap of 0.28 um: over the kit's 0.21 um and under the rule's 0.42 um.

set odb_file    $::env(FAULT_ODB)
set cell_name   clock_ndr_fault_tie
set stub_um     2.0
set margin_um   0.02
set pin_clear_um 2.0

proc fail {message} {
    puts "CLOCK NDR FAULT FAIL: $message"
    exit 1
}

proc gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
    set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

read_db $odb_file
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set via1   [$tech findVia Via1_XY]
set master [[ord::get_db] findMaster sg13g2_tielo]
set kit_spacing [$metal2 getSpacing]
set width  [$metal2 getWidth]
set margin [expr {round($margin_um * $dbu)}]
set stub   [expr {round($stub_um * $dbu)}]
if {$via1 eq "NULL" || $master eq "NULL"} {
    fail "no Via1_XY or sg13g2_tielo"
}

# ----------------------------------------------------------------------------
# Metal2 shapes
# ----------------------------------------------------------------------------

# Vias count with their whole box, which only makes the search stricter
set others {}
set clock_segments {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] eq $metal2} {
                    lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName] 0]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set rule [$net getNonDefaultRule]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$metal2 ni [list [$via getBottomLayer] [$via getTopLayer]]} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $metal2} {
                continue
            } elseif {$rule ne "NULL" && [lindex $box 3] - [lindex $box 1] >= 2 * $stub} {
                lappend clock_segments [list $net {*}$box [[$rule getLayerRule $metal2] getSpacing]]
            }
            lappend others [list {*}$box [$net getName] [expr {$rule ne "NULL"}]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] 0]
    }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set occupied [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set row_y [lindex [$inst getLocation] 1]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict lappend fillers $row_y [list [$box xMin] [$box xMax] $inst]
    } elseif {![[$inst getMaster] isBlock]} {
        dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
    }
}

proc only_fill {y x1 x2} {
    if {[dict exists $::occupied $y]} {
        foreach span [dict get $::occupied $y] {
            if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
                return 0
            }
        }
    }
    return 1
}

# Output pin box of the tie in an orientation, relative to its origin
proc pin_box {orient} {
    set width [$::master getWidth]
    set height [$::master getHeight]
    set boxes {}
    foreach box [[lindex [[$::master findMTerm L_LO] getMPins] 0] getGeometry] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
    return $boxes
}

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

# Metal1 pad of the via, relative to its centre
foreach box [$via1 getBoxes] {
    if {[$box getTechLayer] eq $metal1} {
        set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getTechLayer] eq $metal2} {
        set top_pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set pitch [$metal2 getPitch]

set found {}
foreach segment $clock_segments {
    lassign $segment net sx1 sy1 sx2 sy2 rule_spacing
    set clock_rect [list $sx1 $sy1 $sx2 $sy2]
    set centre [expr {($sx1 + $sx2) / 2}]
    set pin_boxes [lmap iterm [$net getITerms] {
        set box [$iterm getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set height [$master getHeight]
        if {$row_y < $sy1 || $row_y + $height > $sy2} {
            continue
        }
        set row_orient [$row getOrient]
        foreach track [list [expr {$centre - $pitch}] [expr {$centre + $pitch}]] {
            foreach orient [list $row_orient [dict get {R0 MY MX R180} $row_orient]] {
                # Via centre inside the pin, the pad wholly on it. The centre
                # sits on a 10 nm grid, so that the pads keep the kit's 5 nm
                # grid, which the router checks too.
                set placed {}
                foreach box [pin_box $orient] {
                    lassign $box px1 py1 px2 py2
                    set x [expr {$track - ($px1 + $px2) / 2}]
                    set x [expr {$row_x + round(double($x - $row_x) / [[$row getSite] getWidth]) * [[$row getSite] getWidth]}]
                    set via_y [expr {$row_y + round(($py1 + $py2) / 20.0) * 10}]
                    if {$track + [lindex $pad 0] >= $x + $px1 && $track + [lindex $pad 2] <= $x + $px2
                        && $via_y + [lindex $pad 1] >= $row_y + $py1 && $via_y + [lindex $pad 3] <= $row_y + $py2} {
                        set placed [list $x $via_y]
                        break
                    }
                }
                if {$placed eq ""} {
                    continue
                }
                lassign $placed x via_y
                if {![only_fill $row_y $x [expr {$x + [$master getWidth]}]]} {
                    continue
                }

                # Stub along the clock wire, up or down as the wire runs on
                set end [expr {$via_y + $stub <= $sy2 ? $via_y + $stub : $via_y - $stub}]
                set stub_rect [list [expr {$track - $width / 2}] [expr {min($via_y, $end)}] \
                                    [expr {$track + $width / 2}] [expr {max($via_y, $end)}]]
                set pad_rect [list [expr {$track + [lindex $top_pad 0]}] [expr {$via_y + [lindex $top_pad 1]}] \
                                   [expr {$track + [lindex $top_pad 2]}] [expr {$via_y + [lindex $top_pad 3]}]]
                set nearest [tcl::mathfunc::min [gap $stub_rect $clock_rect] [gap $pad_rect $clock_rect]]
                if {$nearest < $kit_spacing + $margin || $nearest > $rule_spacing - $margin} {
                    continue
                }
                set near_pin 0
                foreach box $pin_boxes {
                    if {[gap $stub_rect $box] < $pin_clear_um * $dbu} {
                        set near_pin 1
                    }
                }
                if {$near_pin} {
                    continue
                }
                set clear 1
                foreach other $others {
                    if {[lrange $other 0 3] eq $clock_rect} {
                        continue
                    }
                    set limit [expr {[lindex $other 5] ? $rule_spacing : $kit_spacing}]
                    if {[gap $stub_rect [lrange $other 0 3]] < $limit + $margin
                        || [gap $pad_rect [lrange $other 0 3]] < $limit + $margin} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set found [list $net $x $row_y $orient $track $via_y $end $nearest]
                    break
                }
            }
            if {$found ne ""} {
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found ne ""} {
        break
    }
}
if {$found eq ""} {
    fail "no fill under the track next to a Metal2 clock wire"
}

# ----------------------------------------------------------------------------
# Cell and stub
# ----------------------------------------------------------------------------

lassign $found clock x y orient track via_y end nearest
set cell_width [$master getWidth]
set removed 0
foreach filler [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}] {
    lassign $filler start finish filler_inst
    if {$start < $x + $cell_width && $finish > $x} {
        odb::dbInst_destroy $filler_inst
        incr removed
    }
}
set cell [odb::dbInst_create $block $master $cell_name]
$cell setOrient $orient
$cell setLocation $x $y
$cell setPlacementStatus PLACED
[$cell findITerm VDD] connect [$block findNet VDD]
[$cell findITerm VSS] connect [$block findNet VSS]
set net [odb::dbNet_create $block ${cell_name}_net]
$net setSigType SIGNAL
[$cell findITerm L_LO] connect $net

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $metal1 ROUTED
$encoder addPoint $track $via_y
$encoder addTechVia $via1
$encoder addPoint $track $end
$encoder end

write_db $odb_file
puts [format "CLOCK NDR FAULT: %s (sg13g2_tielo) at %.2f %.2f, its stub %.3f um from %s on Metal2 (kit %.3f, rule %.3f), %d fill cells removed" \
          $cell_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$nearest / $dbu}] \
          [$clock getName] [expr {$kit_spacing / double($dbu)}] \
          [expr {[[[$clock getNonDefaultRule] getLayerRule $metal2] getSpacing] / double($dbu)}] $removed]
