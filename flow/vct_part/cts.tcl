# ============================================================================
# cts.tcl  SRAM clock pins off the net before the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::sram_clock_pin A_CLK

# The tree builder gives macro clock pins a tree of their own, balanced only
# roughly against the registers. The SRAM clock pins leave the clock net
# here, and clock.tcl hangs them on the register tree once it is built.
foreach sram [instances_of $::sram_master] {
    set pin [$sram findITerm $::sram_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 140 "[$sram getName] $::sram_clock_pin has no clock net"
    }
    set ::sram_clock_net [$net getName]
    $pin disconnect
    utl::info FLW 141 "[$sram getName] $::sram_clock_pin off [$net getName]"
}
