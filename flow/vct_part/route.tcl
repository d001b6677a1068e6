# ============================================================================
# route.tcl  Routing capacity and port diodes before global routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# Metal2 and Metal3 carry the pin access of the dense rows. Keeping a large
# share of them free for the detailed router shortens its run.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Global route estimates miss the coupling of the dense Metal2 and Metal3
# buses, and sign-off adds 12% of capacitance at the slow corner. The long
# read command nets from the controller to the banks came out with 1.5
# times the estimated slew, and a buf_1 fanout chain 0.4 ns slower. The
# repair after global routing keeps that much in hand.
set ::env(SLEW_MARGIN)        45
set ::env(CAP_MARGIN)         35
set ::env(SETUP_SLACK_MARGIN) 0.3

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------

# The top sees the partition through an abstract without antenna figures,
# so its router cannot protect the gates behind the input pins. Each input
# gets a diode beside its first load here.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set inst [odb::dbInst_create $block $diode input_diode_$index]
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr index
}
utl::info FLW 150 "$index input diodes"

detailed_placement
global_connect
