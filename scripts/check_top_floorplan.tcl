# ============================================================================
# check_top_floorplan.tcl  Top layout against its floorplan targets
# ============================================================================

# Run in openroad from the project root. ODB names the database (default:
# the flow's 6_final.odb of vct).
set project_root [pwd]
if {[info exists ::env(ODB)]} {
    set odb_file $::env(ODB)
} else {
    set odb_file [file join $project_root build flow vct results ihp-sg13g2 vct base 6_final.odb]
}
source [file join $project_root flow common query.tcl]
source [file join $project_root flow common scan.tcl]
source [file join $project_root flow vct setup.tcl]

# Targets of the specification
set utilization_ceiling 50.0
set channel_limit       40.0

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

if {![file readable $odb_file]} {
    puts "TOP FLOORPLAN FAIL $odb_file not readable"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
lassign [core_box] core_llx core_lly core_urx core_ury

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set partitions [instances_of $::partition_master]
verdict partition_count [expr {[llength $partitions] == 4}] "[llength $partitions] of 4"
set orientations [lsort -unique [lmap inst $partitions {$inst getOrient}]]
verdict partition_orient [expr {$orientations eq "R0"}] $orientations

set srams [instances_of $::sram_master]
verdict sram_count [expr {[llength $srams] == 2}] "[llength $srams] of 2"
set orientations [lsort -unique [lmap inst $srams {$inst getOrient}]]
verdict sram_orient [expr {$orientations eq "MX"}] "$orientations, pins facing north"

# Gaps between neighbouring macros in a row, west to east
proc row_gaps {insts} {
    set boxes [lsort -real -index 0 [lmap inst $insts {box_um $inst}]]
    set gaps {}
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lappend gaps [expr {[lindex $boxes $i 0] - [lindex $boxes $i-1 2]}]
    }
    return $gaps
}
set gaps [concat [row_gaps $partitions] [row_gaps $srams]]
set widest [tcl::mathfunc::max {*}$gaps]
verdict channels [expr {$widest <= $channel_limit}] \
    [format "widest %.2f um of %s (at most %.0f)" $widest [lmap gap $gaps {format %.2f $gap}] $channel_limit]

# Cells inside a channel between partitions
set inside 0
set boxes [lsort -real -index 0 [lmap inst $partitions {box_um $inst}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} {
        continue
    }
    lassign [box_um $inst] llx lly urx ury
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        if {$llx >= [lindex $boxes $i-1 2] && $urx <= [lindex $boxes $i 0] && $lly >= [lindex $boxes $i 1]} {
            incr inside
        }
    }
}
verdict channels_empty [expr {$inside == 0}] "$inside cells between partitions"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cell area over the core less macros with their halos, as the
# specification derives it
set halo $::macro_halo
set blocked 0.0
foreach inst [concat $partitions $srams] {
    lassign [box_um $inst] llx lly urx ury
    set llx [expr {max($core_llx, $llx - $halo)}]
    set lly [expr {max($core_lly, $lly - $halo)}]
    set urx [expr {min($core_urx, $urx + $halo)}]
    set ury [expr {min($core_ury, $ury + $halo)}]
    set blocked [expr {$blocked + ($urx - $llx) * ($ury - $lly)}]
}
set free_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - $blocked}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
}
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict utilization [expr {$utilization <= $utilization_ceiling}] \
    [format "%.1f%% (%d cells, %.0f um2 in %.0f um2; at most %.0f%%)" \
        $utilization $cell_count $cell_area $free_area $utilization_ceiling]

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

proc side_of {name} {
    lassign [port_center $name] x y
    set die [[ord::get_db_block] getDieArea]
    set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
                        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
    return [lindex [lsort -integer -index 1 $distances] 0 0]
}
set wrong {}
foreach {pattern side} {ring_* east core_clk east core_rst_n east cfg_* west wb_* north err_* south} {
    foreach name [ports_matching $pattern] {
        if {[side_of $name] ne $side} {
            lappend wrong "$name [side_of $name]"
        }
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? $wrong : "ring, clock and reset east, cfg west, wb north, err south"}]

set layers {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 7} {
            break
        }
        if {$opcode == 0 || $opcode == 1} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
}
set signal_layers [lsort [dict keys $layers]]
verdict signal_layers [expr {"TopMetal2" ni $signal_layers}] \
    "$signal_layers (TopMetal2 for supplies only)"

if {$failures > 0} {
    puts "TOP FLOORPLAN FAIL $failures checks"
    exit 1
}
puts "TOP FLOORPLAN PASS"
