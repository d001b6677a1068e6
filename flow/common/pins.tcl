# ============================================================================
# pins.tcl  Port placement along one stretch of an edge
# ============================================================================

# Spread the named ports evenly between two points of one die edge, on the
# layers given in turn. Positions fall on the 0.48 um and 0.42 um tracks.
proc place_port_row {names side from to layers} {
    lassign [die_box] die_llx die_lly die_urx die_ury
    set count [llength $names]
    if {$count == 0} {
        return
    }
    if {$side in {south north}} {
        set grid 0.48
        set size {0.2 1.0}
    } else {
        set grid 0.42
        set size {1.0 0.2}
    }
    set step [expr {($to - $from) / double($count)}]
    if {$step < $grid} {
        utl::error FLW 101 "[llength $names] ports do not fit between $from and $to on the $side edge"
    }
    set index 0
    foreach name $names {
        set along [snap [expr {$from + ($index + 0.5) * $step}] $grid]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            south { set location [list $along $die_lly] }
            north { set location [list $along $die_ury] }
            west  { set location [list $die_llx $along] }
            east  { set location [list $die_urx $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}
