# ============================================================================
# common.tcl  Procedures of the release 1.1 ECO on a routed database
# ============================================================================
#
# The ECO starts from release 1.0's final database of its level and adds
# cells only: groups of spare cells, and antenna diodes where the router's
# check finds a hardened block's input over the limit. No start cell moves.
# Fill gives way to the new cells and is placed again at the end, and only
# the nets whose pins change lose their wires.

source [file join $::project_root flow common eco.tcl]

set ::eco_tie_master   sg13g2_tielo
set ::eco_new_insts    {}

# Spare cells of one group, as {kind master count}: the mix that builds the
# usual late fixes (specification, section 6.3)
set ::spare_mix {
    inv  sg13g2_inv_2      2
    nand sg13g2_nand2_2    2
    nor  sg13g2_nor2_2     2
    mux  sg13g2_mux2_2     1
    dff  sg13g2_sdfrbpq_1  2
    icg  sg13g2_slgcp_1    1
    buf  sg13g2_buf_4      1
}

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 300 "ECO: no cell $name in the libraries"
    }
    return $master
}

# A new cell at a place given in um, to be legalised with the others
proc eco_inst {name master x y} {
    set block [eco_block]
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 301 "ECO: $name exists already"
    }
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    $inst setLocation [dbu [snap_down $x 0.48]] [dbu [snap_down $y 3.78]]
    $inst setPlacementStatus PLACED
    lappend ::eco_new_insts $inst
    return $inst
}

# ----------------------------------------------------------------------------
# Antenna figures of hardened inputs
# ----------------------------------------------------------------------------

# The router's antenna check counts each layer's metal up to that layer
# against the gates it reaches, with a diode only where that metal joins
# it, as the stricter deck does. It reads a hardened block's input gates
# from the LEF alone: the partition's abstract has none, and the SRAM's
# leaves out the macro's own wire behind its pin. Each such input is given
# half the gate area behind it, which the session alone sees, so that the
# check allows for as much wire again inside the block.
proc set_input_gate_area {master_name area layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set count 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        [$mterm createDefaultAntennaModel] addGateAreaEntry $area $layer
        incr count
    }
    utl::info FLW 306 "$master_name: $count inputs at a gate area of $area um2"
    return $count
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc distance_um {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {(abs($ix - [dbu $x]) + abs($iy - [dbu $y])) / double([dbu 1.0])}]
}

# The standard cell of a unit nearest to the unit's centroid, or of any
# logic when the pattern is empty, nearest to the point given
proc anchor_of {pattern {px ""} {py ""}} {
    set cells {}
    foreach inst [[eco_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match *fill* $name] || [string match *tap* $name]
            || [string match *antenna* $name] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
            continue
        }
        if {$pattern ne "" && ![string match $pattern [$inst getName]]} {
            continue
        }
        lappend cells $inst
    }
    if {[llength $cells] == 0} {
        utl::error FLW 302 "ECO: no cell matches $pattern"
    }
    if {$px eq ""} {
        set sx 0
        set sy 0
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set px [um [expr {$sx / [llength $cells]}]]
        set py [um [expr {$sy / [llength $cells]}]]
    }
    set best ""
    set best_distance 1e12
    foreach inst $cells {
        set distance [distance_um $inst $px $py]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lassign [$best getLocation] x y
    return [list [um $x] [um $y]]
}

# One group of spares at a place in um. Each spare has a tie cell of its
# own on all its inputs, so that a later ECO frees one spare without
# touching another. Names: spare_GROUP_KINDn and spare_GROUP_KINDn_tie, on
# the net spare_GROUP_KINDn_tied.
proc spare_group {group x y} {
    set block [eco_block]
    set count 0
    foreach {kind master number} $::spare_mix {
        for {set index 0} {$index < $number} {incr index} {
            set name spare_${group}_${kind}$index
            set spare [eco_inst $name $master $x $y]
            set tie [eco_inst ${name}_tie $::eco_tie_master $x $y]
            set net [odb::dbNet_create $block ${name}_tied]
            $net setSigType SIGNAL
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            incr count
        }
    }
    utl::info FLW 303 [format "spare group %s: %d spares at %.2f %.2f" $group $count $x $y]
    return $count
}

# ----------------------------------------------------------------------------
# Placement and routing of the change
# ----------------------------------------------------------------------------

# Only the new cells move: every other placed cell is locked while the
# detailed placer legalises them
proc legalise_new_cells {} {
    set new [dict create]
    foreach inst $::eco_new_insts {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [[eco_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Cells that moved against the start, other than the new ones: must be none
proc moved_start_cells {start_places} {
    set moved 0
    dict for {name place} $start_places {
        set inst [[eco_block] findInst $name]
        if {$inst eq "NULL" || [$inst getLocation] ne $place} {
            incr moved
            utl::warn FLW 304 "ECO: start cell $name moved or removed"
        }
    }
    return $moved
}

proc start_places {} {
    set places [dict create]
    foreach inst [[eco_block] getInsts] {
        if {![string match *fill* [[$inst getMaster] getName]]} {
            dict set places [$inst getName] [$inst getLocation]
        }
    }
    return $places
}

# Legalise the new cells, route the nets whose pins changed, repair their
# antennas and fill again
proc place_and_route_change {start before} {
    global_connect
    legalise_new_cells
    if {[moved_start_cells $start] > 0} {
        utl::error FLW 307 "ECO moved start cells"
    }
    utl::info FLW 308 "[llength $::eco_new_insts] cells added"
    utl::info FLW 309 "[destroy_changed_wires $before] nets rerouted"
    global_route -end_incremental

    route_with_antennas [file join $::env(REPORTS_DIR) 6_0_eco_drc.rpt]

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}
