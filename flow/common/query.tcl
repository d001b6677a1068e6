# ============================================================================
# query.tcl  Database lookups shared by both levels
# ============================================================================

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core box in um as {llx lly urx ury}
proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc die_box {} {
    set box [[ord::get_db_block] getDieArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Instances of one master, in dictionary order of their names
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# Ports whose names match any of the patterns, in pattern order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend names [$bterm getName]
    }
    set ordered {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary $names] {
            if {[string match $pattern $name] && $name ni $ordered} {
                lappend ordered $name
            }
        }
    }
    return $ordered
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Hard placement blockage over a box in um
proc hard_blockage {llx lly urx ury} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
                    [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
    return $blockage
}

# Partial blockage that caps the placer's density in a box
proc density_blockage {llx lly urx ury percent} {
    set blockage [hard_blockage $llx $lly $urx $ury]
    $blockage setSoft
    $blockage setMaxDensity $percent
    return $blockage
}

