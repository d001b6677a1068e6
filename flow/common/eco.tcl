# ============================================================================
# eco.tcl  Shared procedures of the ECOs on routed databases
# ============================================================================

# Pins of every signal net with their cells' places, to find what moved
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Cells with their masters, to tell new and resized cells from the others
proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set cells [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $cells
}

# Only new and resized cells are legalised. Every other cell is locked while
# the placer runs, because a free placer also shifted clock buffers of the
# routed tree, after the tree had been balanced on its routed parasitics.
proc place_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 193 "[llength $locked] cells held, [expr {[dict size [placed_cells]] - [llength $locked]}] placed"
}

set ::eco_wire_buffer sg13g2_buf_4

# Drivers still over a slew or capacitance limit by the routed parasitics
# get the next drive strength of their function.
proc upsize_overloaded_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set resized {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {$name in $resized || [[sta::sta_to_db_net [get_nets -of_objects $driver]] getSigType] eq "CLOCK"} {
            continue
        }
        set master [get_property $inst ref_name]
        lappend resized $name
        if {[regexp {^(.*)_([0-9]+)$} $master -> function drive]} {
            set done 0
            foreach stronger {2 4 8 16} {
                set candidate ${function}_$stronger
                if {$stronger > $drive && [get_lib_cells -quiet */$candidate] ne ""} {
                    replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
                    utl::info FLW 161 "$name $master to $candidate"
                    set done 1
                    break
                }
            }
            if {$done} {
                continue
            }
        }

        # A hold delay cell drives the wire through a buffer beside it
        if {![string match sg13g2_dlygate* $master]} {
            continue
        }
        set net [get_nets -of_objects $driver]
        set location [[sta::sta_to_db_inst $inst] getLocation]
        set index [llength $resized]
        insert_buffer -buffer_cell $::eco_wire_buffer -net $net \
            -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
            -buffer_name eco_wire_buffer_$index -net_name eco_wire_$index
        utl::info FLW 162 "$name $master drives its net through $::eco_wire_buffer"
    }
    return [llength $resized]
}

proc report_state {label} {
    puts "eco $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Nets whose pins were added, removed, resized or moved lose their wires,
# so that the incremental global route and the detailed router redo them
proc destroy_changed_wires {before} {
    set after [net_pins]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    return $rerouted
}

# Standard cell gates whose cumulative antenna ratio on a metal layer lies
# within margin percent of its limit, from the antenna checker's full
# report on the routed database. The router repairs only ratios over a
# limit, and its margin option does not reach the cumulative ratios that
# the kit sets on the metal layers. The kit's stricter deck also counts the
# Metal1 of the gate's own pin, which the checker leaves out: release 1.5's
# top passed the router at 199.29 and 199.78 against 200, and the stricter
# deck read the same gates at 200.2 and 200.4 (record release-15). The
# result maps each gate's instance name and pin to its net, layer, ratio
# and limit.
proc gates_near_antenna_limit {report margin} {
    check_antennas -verbose -report_file $report
    set block [ord::get_db_block]
    set gates [dict create]
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (.+)$} $line -> net]
            || [regexp {^ +Pin: +(\S+)} $line -> pin]
            || [regexp {^ +Layer: (\S+) *$} $line -> layer]
            || [regexp {^ +Cumulative area ratio: +([0-9.]+) *$} $line -> ratio]} {
            continue
        }
        if {![regexp {^ +Required ratio: +([0-9.]+) \(Cumulative area\)} $line -> limit]
            || $limit == 0 || $ratio <= $limit * (1.0 - $margin / 100.0)} {
            continue
        }
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            close $channel
            utl::error FLW 196 "antenna report names pin $pin of no instance"
        }
        if {![[$inst getMaster] isBlock]} {
            dict set gates $pin [list $net $layer $ratio $limit]
        }
    }
    close $channel
    return $gates
}

# A diode beside each such gate. Every other cell stays where it is, and the
# nets with a new diode are routed again.
proc protect_gates_near_limit {report margin diode_master drc_report} {
    set block [ord::get_db_block]
    set gates [gates_near_antenna_limit $report $margin]
    if {[dict size $gates] == 0} {
        utl::info FLW 197 "no gate within $margin% of an antenna limit"
        return 0
    }
    set before [net_pins]
    set cells_before [placed_cells]
    global_route -start_incremental
    set index 0
    dict for {pin entry} $gates {
        lassign $entry net_name layer ratio limit
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_master] antenna_margin_$index]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$block findNet $net_name]
        utl::info FLW 198 "$pin at $ratio of $limit on $layer: diode antenna_margin_$index"
        incr index
    }
    place_changed_cells $cells_before
    destroy_changed_wires $before
    global_route -end_incremental
    route_with_antennas $drc_report
    set left [gates_near_antenna_limit $report $margin]
    dict for {pin entry} $left {
        utl::warn FLW 199 "$pin still at [lindex $entry 2] of [lindex $entry 3] on [lindex $entry 1]"
    }
    return $index
}

# Detailed routing, then antenna repair and routing again, three rounds at most
proc route_with_antennas {drc_report} {
    set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
}
