# ============================================================================
# setup.tcl  Names and sizes shared by the top's hooks
# ============================================================================

# ORFS sources each hook inside a procedure, so everything here is global.
set ::project_root [file normalize [file join [file dirname [info script]] .. ..]]
set ::level_sdc    [file join $::project_root constraints vct.sdc]

source [file join $::project_root flow common query.tcl]
source [file join $::project_root flow common pins.tcl]
source [file join $::project_root flow common scan.tcl]

# Partitions, west to east
set ::partition_master vct_part
set ::partition_names  {u_part0 u_part1 u_part2 u_part3}
set ::partition_gap    20.16
set ::west_strip       43.2

# Ring SRAMs: the rx buffer is the eastern one and faces west
set ::sram_master      RM_IHPSG13_2P_256x32_c2_bm_bist
set ::rx_buffer_name   *rx_buffer*
set ::macro_halo       10.0

# Forwarded ring clock and the delay that matches it to the bits
set ::forward_port          ring_tx_fwd_clk
set ::forward_delay_master  sg13g2_dlygate4sd2_1
set ::forward_trim_masters  {sg13g2_buf_1 sg13g2_buf_2}

# Supply straps. TopMetal2 straps are 10 um wide, so every TopMetal2 pair
# keeps at least 5 um apart (TM2.bR).
set ::tm1_strap_width  2.2
set ::tm1_strap_pitch  75.6
set ::tm2_strap_width  10.0
set ::tm2_strap_pitch  90.72
set ::sram_strap_width 2.0
set ::sram_strap_pitch 20.0

# Scan chains of the top's own registers. Chain 0 runs through the
# partitions in series and is complete in the RTL.
set ::scan_chains {
    {core_clk    scan_in[1] scan_out[1]}
    {ring_rx_clk scan_in[2] scan_out[2]}
    {ring_tx_clk scan_in[3] scan_out[3]}
    {cfg_clk     scan_in[4] scan_out[4]}
}

# Core clock arrivals inside a partition after its clock pin, slow corner,
# late: its earliest SRAM clock pin and its latest register. Flat timing of
# the routed top with the partition's netlist and SPEF gave these (run E2);
# the partition's Liberty view reads 1.075 to 1.441 ns, without the derate
# and the slew at the pin.
set ::partition_clock_span {1.12 1.69}
