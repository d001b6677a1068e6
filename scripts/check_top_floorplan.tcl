# ============================================================================
# check_top_floorplan.tcl  Top layout against its floorplan targets
# ============================================================================

# Run in openroad from the project root. ODB names the database (default:
# the flow's 6_final.odb of vct). STAGE=placed holds the utilization to its
# target, which the specification takes on the placed netlist before the
# clock tree; STAGE=final reports it beside the ceiling.
set project_root [pwd]
if {[info exists ::env(ODB)]} {
    set odb_file $::env(ODB)
} else {
    set odb_file [file join $project_root build flow vct results ihp-sg13g2 vct base 6_final.odb]
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
if {$stage ni {placed final}} {
    puts "TOP FLOORPLAN FAIL unknown STAGE $stage"
    exit 1
}
source [file join $project_root flow common query.tcl]
source [file join $project_root flow common scan.tcl]
source [file join $project_root flow vct setup.tcl]

# Targets of the specification
set utilization_target  50.0
set utilization_band    2.0
set channel_limit       40.0
set aspect_target       4.0
set aspect_band         0.05

set failures 0
# ITEMS=a,b limits the verdict to those items, so that a planted fault of
# one item is judged while another item is open. Every item is still printed.
set ::selected [expr {[info exists ::env(ITEMS)] ? [split $::env(ITEMS) ,] : {}}]

proc verdict {name ok detail} {
    if {[llength $::selected] > 0 && $name ni $::selected} {
        puts [format "NOTE  %-22s %s (not selected: %s)" $name $detail [expr {$ok ? "passes" : "fails"}]]
    } elseif {$ok} {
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
# The gap between the two SRAMs holds rows of its own, so only the
# partitions' gaps are channels
set gaps [row_gaps $partitions]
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
set detail [format "%.1f%% (%d cells, %.0f um2 in %.0f um2)" $utilization $cell_count $cell_area $free_area]
if {$stage eq "placed"} {
    verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
        "$detail, placed, target [format %.0f $utilization_target]% +/- [format %.0f $utilization_band]"
} else {
    puts [format "INFO  %-22s %s" utilization "$detail, final with tree, repair and ECO cells"]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [die_box] die_llx die_lly die_urx die_ury
set aspect [expr {($die_urx - $die_llx) / ($die_ury - $die_lly)}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_band}] \
    [format "%.3f:1, %.2f x %.2f um (%.0f:1 +/- %.2f)" $aspect [expr {$die_urx - $die_llx}] \
        [expr {$die_ury - $die_lly}] $aspect_target $aspect_band]

# Plain channels: the requirements hold every channel that holds no cells to
# 40 um. Such a channel is core outside the macros and their halos where no
# cell can stand, since no row reaches it or a hard placement blockage
# covers it. The largest square of it is measured on a grid of one row by
# eight sites (3.84 x 3.78 um, near square), where a bin that a blockage
# touches or that no row wholly covers counts as plain, so that a channel
# reads at least as wide as it is. The largest square of rows that the placer left without a cell
# is reported beside it: it is placeable area, counted in the utilization's
# free area, and not a channel.
set bin_x 3.84
set bin_y 3.78
set columns [expr {int(ceil(($core_urx - $core_llx) / $bin_x))}]
set rows [expr {int(ceil(($core_ury - $core_lly) / $bin_y))}]
# Marks every bin that the box touches, or with inside set only the bins
# that lie wholly in it
proc mark_bins {grid_name llx lly urx ury value {inside 0}} {
    upvar $grid_name grid
    upvar core_llx core_llx core_lly core_lly bin_x bin_x bin_y bin_y columns columns rows rows
    if {$inside} {
        set first_column [expr {max(0, int(ceil(($llx - $core_llx) / $bin_x - 1e-6)))}]
        set last_column [expr {min($columns - 1, int(floor(($urx - $core_llx) / $bin_x + 1e-6)) - 1)}]
        set first_row [expr {max(0, int(ceil(($lly - $core_lly) / $bin_y - 1e-6)))}]
        set last_row [expr {min($rows - 1, int(floor(($ury - $core_lly) / $bin_y + 1e-6)) - 1)}]
    } else {
        set first_column [expr {max(0, int(floor(($llx - $core_llx) / $bin_x + 1e-6)))}]
        set last_column [expr {min($columns - 1, int(ceil(($urx - $core_llx) / $bin_x - 1e-6)) - 1)}]
        set first_row [expr {max(0, int(floor(($lly - $core_lly) / $bin_y + 1e-6)))}]
        set last_row [expr {min($rows - 1, int(ceil(($ury - $core_lly) / $bin_y - 1e-6)) - 1)}]
    }
    for {set row $first_row} {$row <= $last_row} {incr row} {
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set grid($row,$column) $value
        }
    }
}
# Largest square of bins that the test accepts, with where it ends
proc largest_square {test} {
    upvar core_llx core_llx core_lly core_lly bin_x bin_x bin_y bin_y columns columns rows rows
    array set square {}
    set widest 0.0
    set widest_at "none"
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {![uplevel 1 [list $test $row $column]]} {
                set square($row,$column) 0
                continue
            }
            set below [expr {$row > 0 ? $square([expr {$row - 1}],$column) : 0}]
            set left [expr {$column > 0 ? $square($row,[expr {$column - 1}]) : 0}]
            set corner [expr {$row > 0 && $column > 0 ? $square([expr {$row - 1}],[expr {$column - 1}]) : 0}]
            set square($row,$column) [expr {1 + min($below, $left, $corner)}]
            set size [expr {min($square($row,$column) * $bin_x, $square($row,$column) * $bin_y)}]
            if {$size > $widest} {
                set widest $size
                set widest_at [format "ending at (%.2f, %.2f)" [expr {$core_llx + ($column + 1) * $bin_x}] \
                    [expr {$core_lly + ($row + 1) * $bin_y}]]
            }
        }
    }
    return [list $widest $widest_at]
}

array set macro_bins {}
foreach inst [concat $partitions $srams] {
    lassign [box_um $inst] llx lly urx ury
    mark_bins macro_bins [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] [expr {$ury + $halo}] 1
}
# Bins that lie wholly in a row and under no hard placement blockage
array set row_bins {}
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    mark_bins row_bins [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] 1 1
    incr row_count
}
set blockage_count 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] < 100.0 && [$blockage getMaxDensity] > 0.0} {
        continue
    }
    set box [$blockage getBBox]
    mark_bins row_bins [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] 0
    incr blockage_count
}
if {$row_count == 0} {
    verdict plain_channels 0 "no rows in the database"
} else {
    proc plain_bin {row column} {
        upvar macro_bins macro_bins row_bins row_bins
        return [expr {![info exists macro_bins($row,$column)] &&
                      !([info exists row_bins($row,$column)] && $row_bins($row,$column))}]
    }
    lassign [largest_square plain_bin] widest_plain plain_at
    verdict plain_channels [expr {$widest_plain <= $channel_limit}] \
        [format "largest square without rows outside macros and halos %.2f um, %s, %d rows, %d hard blockages (at most %.0f)" \
            $widest_plain $plain_at $row_count $blockage_count $channel_limit]
}

# Rows without cells, for information
array set cell_bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} {
        continue
    }
    mark_bins cell_bins {*}[box_um $inst] 1
}
proc empty_row_bin {row column} {
    upvar macro_bins macro_bins row_bins row_bins cell_bins cell_bins
    return [expr {![info exists macro_bins($row,$column)] && ![info exists cell_bins($row,$column)] &&
                  [info exists row_bins($row,$column)] && $row_bins($row,$column)}]
}
lassign [largest_square empty_row_bin] widest_empty empty_at
puts [format "INFO  %-22s %s" empty_rows \
    [format "largest square of rows without cells %.2f um, %s (placeable area, no limit)" $widest_empty $empty_at]]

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
