# ============================================================================
# clocks.tcl  Clock arrival and delay procedures
# ============================================================================

proc pin_arrival {inst_name pin_name} {
    return [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu [snap_down $x 0.48]] [dbu [snap_down $y 3.78]]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A gated clock net whose sinks fill a small square gets an H-tree from the
# tree builder with no buffer between its root and its leaves, so the root
# drove 16 leaves (u_merge/slot_clock, 84 sinks). Each clock buffer with
# more than 8 loads hands them, in groups of up to 8 nearest to each other
# along x, to new buffers at the groups' centres.
proc split_clock_fanout {{limit 8}} {
    set block [ord::get_db_block]
    set index 0
    foreach inst [$block getInsts] {
        if {![regexp {_buf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] valid x y
                lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y load_inst pin_name
                lappend pins [get_pins [$load_inst getName]/$pin_name]
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [um $x] [um $y]] \
                -buffer_name clock_split_$index -net_name clock_split_$index
            incr index
        }
        utl::info FLW 194 "[$inst getName] drove [llength $loads] loads, split into $groups"
    }
    return $index
}

# Parasitics after each delay cell: placement estimates during the tree
# step, none in the ECO, where the routed nets keep their extraction
set ::delay_parasitics {estimate_parasitics -placement}

# Delay cells ahead of one input pin until it arrives `needed` ns later. The
# figures are each cell's own delay at the slow corner into a light load.
proc delay_ahead {inst_name pin_name needed prefix {location ""}} {
    set cells {
        {sg13g2_dlygate4sd3_1 0.67}
        {sg13g2_dlygate4sd2_1 0.38}
        {sg13g2_dlygate4sd1_1 0.29}
        {sg13g2_buf_2         0.12}
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    lassign [$inst getLocation] x y
    if {$location ne ""} {
        lassign $location x y
    }
    set start [pin_arrival $inst_name $pin_name]
    set index 0
    while {1} {
        set missing [expr {$needed - ([pin_arrival $inst_name $pin_name] - $start)}]
        set choice ""
        foreach cell $cells {
            lassign $cell master delay
            if {$delay <= $missing + 0.06} {
                set choice $master
                break
            }
        }
        if {$choice eq "" || $index >= 12} {
            break
        }
        insert_buffer -buffer_cell $choice -load_pins [get_pins $inst_name/$pin_name] \
            -location [list [um $x] [um $y]] \
            -buffer_name ${prefix}_delay_$index -net_name ${prefix}_delay_$index
        if {$::delay_parasitics ne ""} {
            {*}$::delay_parasitics
        }
        incr index
    }
    return [expr {[pin_arrival $inst_name $pin_name] - $start}]
}

# Register clock pins below a net, through buffers and delay cells, and the
# clock gates met on the way
proc clock_sinks {root} {
    set pins {}
    set gates {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {_(buf|dlygate4sd[0-9])_} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match *lgcp* $master]} {
                lappend gates $inst
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return [list $pins $gates]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

proc top_register_pins {root} {
    lassign [clock_sinks $root] pins gates
    foreach gate $gates {
        lassign [clock_sinks [[$gate findITerm GCLK] getNet]] gated_pins
        lappend pins {*}$gated_pins
    }
    return $pins
}

# The tree builder balances each clock gate's own tree only roughly against
# the free registers, and with small cells a gated branch came up to
# 0.45 ns late. Each group (the free registers and the registers of each
# gate) is delayed at its root until its mean arrival is within 0.08 ns of
# the latest group's.
proc balance_gated_branches {root_net prefix} {
    lassign [clock_sinks $root_net] free_pins gates
    set groups {}
    foreach gate $gates {
        lassign [clock_sinks [[$gate findITerm GCLK] getNet]] gated_pins
        if {[llength $gated_pins] > 0} {
            lappend groups [list $gate [mean_arrival $gated_pins] [llength $gated_pins]]
        }
    }
    set free_mean [mean_arrival $free_pins]
    set latest $free_mean
    foreach group $groups {
        set latest [expr {max($latest, [lindex $group 1])}]
    }
    set index 0
    foreach group $groups {
        lassign $group gate mean count
        if {$latest - $mean > 0.08} {
            set added [delay_ahead [$gate getName] CLK [expr {$latest - $mean}] ${prefix}_gate_$index]
            utl::info FLW 177 [format "%s %d registers %.3f ns early, delayed %.3f ns" \
                [$gate getName] $count [expr {$latest - $mean}] $added]
        }
        incr index
    }
    if {$latest - $free_mean > 0.08} {
        set ::free_root_index 0
        delay_free_roots $root_net [expr {$latest - $free_mean}] $prefix
    }
}

# Delays each highest buffer below a net whose tree holds registers and no
# gate, and goes down through the buffers whose trees hold both
proc delay_free_roots {net needed prefix} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {_(buf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        lassign [clock_sinks $output] pins below
        if {[llength $pins] == 0} {
            continue
        }
        if {[llength $below] > 0} {
            delay_free_roots $output $needed $prefix
            continue
        }
        set added [delay_ahead [$inst getName] A $needed ${prefix}_free_$::free_root_index]
        utl::info FLW 176 [format "%s %d free registers %.3f ns early, delayed %.3f ns" \
            [$inst getName] [llength $pins] $needed $added]
        incr ::free_root_index
    }
}
