# ============================================================================
# scan.tcl  Scan flop replacement and chain stitching by location
# ============================================================================

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 110 "no port $name"
    }
    return [$bterm getNet]
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input of a buffer, inverter or clock gate that passes the clock on
proc clock_input {inst} {
    set name [[$inst getMaster] getName]
    if {[string match *lgcp* $name]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {_(buf|inv|clkbuf|clkinv)_} $name]} {
        return [$inst findITerm A]
    }
    return NULL
}

# Clock port that reaches a register's CLK pin, or "" where logic intervenes
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [output_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set iterm [clock_input [$driver getInst]]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Swap every register for its scan twin and tie its enable to the port.
# scan_replace must run before the power grid exists (it crashes on IHP after).
proc replace_scan_flops {enable_port} {
    scan_replace
    set enable_net [port_net $enable_port]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst]} {
            set enable [$inst findITerm SCE]
            if {[$enable getNet] eq "NULL"} {
                $enable connect $enable_net
                incr count
            }
        }
    }
    utl::info FLW 111 "scan enable $enable_port joined to $count registers"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Register name below its last hierarchy level, so that an instance such as
# u_stage1 is not taken for a synchronizer stage
proc leaf_name {inst} {
    return [lindex [split [$inst getName] /] end]
}

# Chain units in order: a synchronizer's first stage travels with its second,
# so that no chain ends on a first stage and a first stage feeds nothing else.
proc scan_units {flops} {
    set taken [dict create]
    set units {}
    foreach inst $flops {
        if {[dict exists $taken [$inst getName]] || ![string match stage1* [leaf_name $inst]]} {
            continue
        }
        set partner NULL
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net ne "NULL"} {
            foreach load [$q_net getITerms] {
                set other [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [string match stage2* [leaf_name $other]] && $other in $flops} {
                    set partner $other
                    break
                }
            }
        }
        if {$partner eq "NULL"} {
            utl::error FLW 112 "synchronizer stage [$inst getName] has no second stage to follow it in the chain"
        }
        dict set taken [$inst getName] 1
        dict set taken [$partner getName] 1
        lappend units [list $inst $partner]
    }
    foreach inst $flops {
        if {![dict exists $taken [$inst getName]]} {
            lappend units [list $inst]
        }
    }
    return $units
}

# Net that the chain's first register reads, past a port buffer if present
proc scan_source_net {in_port} {
    set net [port_net $in_port]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {_buf_} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# Net that the RTL ties low on its way to the scan output port
proc scan_tied_net {out_port} {
    set net [port_net $out_port]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [output_iterm $net]
        if {$driver eq "NULL"} {
            return [list $net NULL]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *tie* $master]} {
            return [list $net $inst]
        }
        if {![regexp {_buf_} $master]} {
            utl::error FLW 113 "$out_port is driven by [$inst getName], not by a tie cell"
        }
        set net [[$inst findITerm A] getNet]
    }
    utl::error FLW 114 "no tie cell found behind $out_port"
}

# Stitch every unstitched scan register of one clock into a chain from
# in_port to out_port, nearest register next. Registers inside the boxes
# (um, {llx lly urx ury} each) follow the others, box by box, so that the
# chain enters and leaves each box once.
proc stitch_scan_chain {clock_port in_port out_port {boxes {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || [[$inst findITerm SCD] getNet] ne "NULL"} {
            continue
        }
        if {[clock_root $inst] eq $clock_port} {
            lappend flops $inst
        }
    }
    if {[llength $flops] == 0} {
        utl::error FLW 115 "no scan registers on $clock_port"
    }

    # Units by box, the last list holding those outside every box
    set parts [lrepeat [expr {[llength $boxes] + 1}] {}]
    foreach unit [scan_units $flops] {
        lassign [inst_center [lindex $unit 0]] ux uy
        set part [llength $boxes]
        set index 0
        foreach box $boxes {
            lassign [lmap value $box {dbu $value}] llx lly urx ury
            if {$ux >= $llx && $ux <= $urx && $uy >= $lly && $uy <= $ury} {
                set part $index
                break
            }
            incr index
        }
        lset parts $part [linsert [lindex $parts $part] end $unit]
    }
    set parts [linsert [lrange $parts 0 end-1] 0 [lindex $parts end]]

    # Nearest-neighbour order from the input port, one part after another
    lassign [port_center $in_port] x y
    set ordered {}
    set length 0.0
    foreach remaining $parts {
        while {[llength $remaining] > 0} {
            set best -1
            set best_distance 0
            set index 0
            foreach unit $remaining {
                lassign [inst_center [lindex $unit 0]] ux uy
                set distance [expr {abs($ux - $x) + abs($uy - $y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set unit [lindex $remaining $best]
            set remaining [lreplace $remaining $best $best]
            lappend ordered {*}$unit
            set length [expr {$length + $best_distance}]
            lassign [inst_center [lindex $unit end]] x y
        }
    }

    # Serial connections
    set previous_net [scan_source_net $in_port]
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous_net
        set q [$inst findITerm Q]
        set previous_net [$q getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous_net
        }
    }

    # The last register replaces the tie cell behind the output port
    lassign [scan_tied_net $out_port] tied_net tie
    set sinks [expr {[llength [$tied_net getITerms]] + [llength [$tied_net getBTerms]] - ($tie ne "NULL")}]
    if {$sinks != 1} {
        utl::error FLW 117 "the tied net behind $out_port has $sinks sinks, not only the port"
    }
    if {$tie ne "NULL"} {
        odb::dbInst_destroy $tie
    }
    set last [lindex $ordered end]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[regsub -all {\W} $out_port _]"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $tied_net
    lassign [inst_center $last] lx ly
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED

    set length_um [expr {$length / [$block getDbUnitsPerMicron] + [um [expr {abs($lx - [lindex [port_center $out_port] 0]) + abs($ly - [lindex [port_center $out_port] 1])}]]}]
    utl::info FLW 116 [format "scan chain %s -> %s on %s: %d registers, %.0f um" \
        $in_port $out_port $clock_port [llength $ordered] $length_um]
    return $ordered
}
