# ============================================================================
# eco.tcl  Exchange-timeout sticky flag on the regs spares
# ============================================================================

source [file join $::env(PROJECT_ROOT) flow common eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_QUERY)

set block [ord::get_db_block]

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 400 "no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 401 "no net $name"
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# A pin leaves its net, and joins another
proc join_pin {inst_name pin net} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 402 "no pin $inst_name/$pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

read_spef $::env(ECO_BASE_SPEF)
report_state before
set pins_before  [net_pins]
set spares {spare_regs_nor1 spare_regs_inv0 spare_regs_mux0 spare_regs_dff0
            spare_regs_nand0 spare_regs_nand1 spare_regs_inv1}

# The spares' tie nets lose every load. The tie cells stay placed and keep
# their nets, which are taken out while the router runs, because it wants
# a route to every pin of a net, and come back afterwards without a wire.
# The flow held spares, ties and tie nets dont_touch against repair.
set freed_ties {}
foreach spare $spares {
    set net [eco_net ${spare}_tied]
    foreach object [list [eco_inst $spare] [eco_inst ${spare}_tie] $net] {
        $object setDoNotTouch 0
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $spare} {
            $iterm disconnect
        }
    }
    if {[llength [$net getITerms]] == 1} {
        lappend freed_ties ${spare}_tie
        [lindex [$net getITerms] 0] disconnect
        odb::dbNet_destroy $net
    } else {
        $net setDoNotTouch 1
    }
    [eco_inst ${spare}_tie] setDoNotTouch 1
}
utl::info FLW 410 "ties without loads: $freed_ties"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Set term
# ----------------------------------------------------------------------------

# exchange_timeout_seen takes exchange_timeout while clear_status is high,
# and exchange_timeout | exchange_timeout_seen otherwise. The query gives
# clear_status or its complement, which swaps the mux's inputs.
set either_n    [new_net u_regs/eco_timeout_or_seen_n]
set either      [new_net u_regs/eco_timeout_or_seen]
set seen_next   [new_net u_regs/exchange_timeout_seen_next]
set seen        [new_net u_regs/exchange_timeout_seen]
set timeout     [eco_net $eco_timeout_net]

join_pin spare_regs_nor1 A $timeout
join_pin spare_regs_nor1 B $seen
join_pin spare_regs_nor1 Y $either_n
join_pin spare_regs_inv0 A $either_n
join_pin spare_regs_inv0 Y $either

if {$eco_clear_polarity == 1} {
    join_pin spare_regs_mux0 A0 $either
    join_pin spare_regs_mux0 A1 $timeout
} else {
    join_pin spare_regs_mux0 A0 $timeout
    join_pin spare_regs_mux0 A1 $either
}
join_pin spare_regs_mux0 S [eco_net $eco_clear_net]
join_pin spare_regs_mux0 X $seen_next

# ----------------------------------------------------------------------------
# Register, clock, reset and scan
# ----------------------------------------------------------------------------

join_pin spare_regs_dff0 D       $seen_next
join_pin spare_regs_dff0 Q       $seen
join_pin spare_regs_dff0 CLK     [eco_net $eco_clock_net]
join_pin spare_regs_dff0 RESET_B [eco_net $eco_reset_net]
join_pin spare_regs_dff0 SCE     [eco_net $eco_scan_enable_net]

# The register joins the chain between two registers of its clock
join_pin spare_regs_dff0 SCD [eco_net $eco_chain_net]
join_pin $eco_chain_next SCD $seen

# ----------------------------------------------------------------------------
# Read data bit 14
# ----------------------------------------------------------------------------

# The read data cell took the complement of read_value[14]; it now takes the
# complement of read_value[14] | (STATUS address & exchange_timeout_seen)
set status_seen_n [new_net u_regs/eco_status_seen_n]
set read_14       [new_net u_regs/eco_read_value_14]
set read_14_n     [new_net u_regs/eco_read_value_14_n]

join_pin spare_regs_nand0 A [eco_net $eco_status_decode_net]
join_pin spare_regs_nand0 B $seen
join_pin spare_regs_nand0 Y $status_seen_n
join_pin spare_regs_nand1 A [eco_net $eco_read_net]
join_pin spare_regs_nand1 B $status_seen_n
join_pin spare_regs_nand1 Y $read_14
join_pin spare_regs_inv1 A $read_14
join_pin spare_regs_inv1 Y $read_14_n
join_pin $eco_read_driver $eco_read_pin $read_14_n

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed [destroy_changed_wires $pins_before]
utl::info FLW 411 "$changed nets with changed pins"
global_route -end_incremental

# The clock nets' non-default rules keep twice the kit's spacing. The cells
# placed after the tree and the release 1.2 ECO break that spacing in many
# places while the layout keeps the kit's own, and the router would reroute
# every such clock net to restore it. The rules take the kit's spacing
# while the router runs, and their own again afterwards.
set relaxed_rules {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        lappend relaxed_rules [list $layer_rule [$layer_rule getSpacing]]
        $layer_rule setSpacing [$layer getSpacing]
    }
}
utl::info FLW 414 "[llength $relaxed_rules] layer rules of [llength [$block getNonDefaultRules]] non-default rules at the kit's spacing"
set drc_report [file join $::env(REPORTS_DIR) 6_0_eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# A metal-only change cannot add diodes, so a net that the antenna check
# flags gets jumpers to a higher layer and is routed again
set rounds 0
while {[check_antennas] && $rounds < 2} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr rounds
}
utl::info FLW 412 "antenna rounds with jumpers: $rounds"
foreach entry $relaxed_rules {
    [lindex $entry 0] setSpacing [lindex $entry 1]
}
foreach tie $freed_ties {
    set net [new_net [regsub {_tie$} $tie _tied]]
    [eco_inst $tie] setDoNotTouch 0
    [[eco_inst $tie] findITerm L_LO] connect $net
    [eco_inst $tie] setDoNotTouch 1
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
