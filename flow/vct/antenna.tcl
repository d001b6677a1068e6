# ============================================================================
# antenna.tcl  Input diodes and antenna margin after global routing
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Block inputs
# ----------------------------------------------------------------------------

# The router's check passed two hold buffers behind err_ pins that the kit's
# stricter antenna deck put at 201 and 202 against 200, since it counts a
# pin's wire differently. Hold repair has put the final gate behind each
# input by now, so every signal input without a diode gets one beside each
# gate that its pin drives, and the router routes those nets again.
#
# The stricter deck also counts a partition's own wire behind each of its
# outputs and gives the partition's driver no credit, since only a higher
# metal joins it. Release 1.4's rebuild put five hold and wire buffers
# behind partition outputs at 202 to 279, so the gates that a partition
# drives get a diode each too.
#
# The deck likewise counts a partition's input gate against all of the
# net's area on a layer, as long as only a higher metal joins the top's
# driver, while the router's checker sees the partition's abstract only.
# TG8 routed rd_addr[2] of u_part3 over TopMetal1 and left its input gate at
# 232 against 200, so each partition input gets a diode beside its pin.
proc protect_gates {net prefix} {
    set gates {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match *antenna* [$master getName]]} {
            return {}
        } elseif {[$iterm isInputSignal] && ![$master isBlock]} {
            lappend gates $iterm
        }
    }
    set added {}
    foreach gate $gates {
        set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
            ${prefix}_[incr ::diode_index]]
        $diode setLocation {*}[[$gate getInst] getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend added $diode
    }
    return $added
}

proc has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The diode starts below the pin, clear of the halo, and is legalised there
proc protect_pin {iterm prefix} {
    set net [$iterm getNet]
    if {[has_diode $net]} {
        return {}
    }
    set pin [$iterm getBBox]
    set part [[$iterm getInst] getBBox]
    set y [expr {[$part yMin] - [ord::microns_to_dbu [expr {$::macro_halo + 4.0}]]}]
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
        ${prefix}_[incr ::diode_index]]
    $diode setLocation [$pin xMin] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return [list $diode]
}

global_route -start_incremental
set ::diode_index -1
set diodes {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    lappend diodes {*}[protect_gates $net input_diode]
}
set input_count [llength $diodes]
set ::diode_index -1
set partition_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend diodes {*}[protect_gates $net partition_diode]
        } elseif {[$iterm getIoType] eq "INPUT"} {
            lappend partition_inputs $iterm
        }
    }
}
set output_count [expr {[llength $diodes] - $input_count}]
set ::diode_index -1
foreach iterm $partition_inputs {
    lappend diodes {*}[protect_pin $iterm partition_input_diode]
}

# Only the diodes move while they are legalised
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
utl::info FLW 192 "$input_count input diodes, $output_count behind partition outputs,\
    [expr {[llength $diodes] - $input_count - $output_count}] at partition inputs"

# ----------------------------------------------------------------------------
# Margin
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 20
check_antennas
