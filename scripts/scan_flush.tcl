# ============================================================================
# scan_flush.tcl  Scan shift simulation of a final netlist
# ============================================================================

# Run with tclsh from the project root:
#   tclsh scripts/scan_flush.tcl -netlist FILE -bench FILE ?-out DIR? ?-jobs N? ?-cut N?
# -cut N ties the scan data input of the Nth scan register, in netlist order,
# to 0 in a copy of the netlist, which the check must then fail.
set netlist  ""
set out_dir  build/checks/scan
set bench    tb/vct_part_scan_tb.v
set jobs     4
set cut      0
foreach {option value} $argv {
    switch -- $option {
        -netlist { set netlist $value }
        -out     { set out_dir $value }
        -bench   { set bench $value }
        -jobs    { set jobs $value }
        -cut     { set cut $value }
        default  { puts "SCAN FLUSH FAIL unknown option $option"; exit 1 }
    }
}

proc fail {message} {
    puts "SCAN FLUSH FAIL $message"
    exit 1
}

proc run_logged {log args} {
    if {[catch {exec -ignorestderr {*}$args >& $log}]} {
        set handle [open $log]
        set lines [split [read $handle] \n]
        close $handle
        puts [join [lrange $lines end-30 end] \n]
        fail "[lindex $args 0] stopped, see $log"
    }
}

if {$netlist eq "" || ![file readable $netlist]} {
    fail "netlist '$netlist' not readable"
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Chain length
# ----------------------------------------------------------------------------

# Only scan registers have a scan data pin, so SCD counts the chain.
# The clock gates share the SCE name and are left out by that.
set handle [open $netlist]
set text [read $handle]
close $handle
set scan_pins [regexp -all -inline -indices {\.SCD\s*\(\s*[^()]*?\s*\)} $text]
set chain_length [llength $scan_pins]
set gate_count [regexp -all {(?n)^\s*sg13g2_slgcp_\d+\s} $text]
if {$chain_length == 0} {
    fail "no scan registers in $netlist"
}
puts [format "%-26s %d" "scan registers" $chain_length]
puts [format "%-26s %d" "clock gates" $gate_count]

# ----------------------------------------------------------------------------
# Broken copy for the failure test
# ----------------------------------------------------------------------------

if {$cut > 0} {
    if {$cut > $chain_length} {
        fail "-cut $cut beyond the chain of $chain_length"
    }
    lassign [lindex $scan_pins [expr {$cut - 1}]] first last
    set removed [string range $text $first $last]
    set text [string replace $text $first $last ".SCD(1'b0)"]
    set netlist [file join $out_dir [file rootname [file tail $netlist]]_cut$cut.v]
    set handle [open $netlist w]
    puts -nonewline $handle $text
    close $handle
    puts [format "%-26s %s in %s" "cut connection" $removed $netlist]
}

# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------

set kit       [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set liberty   [file join $kit sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib]
set sram_dir  [file join $kit sg13g2_sram verilog]
set cells     [file join $out_dir sg13g2_cells.v]
run_logged [file join $out_dir yosys.log] \
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells"

# ----------------------------------------------------------------------------
# Verilator build and run
# ----------------------------------------------------------------------------

set sources [list \
    [file join $sram_dir RM_IHPSG13_1P_256x64_c2_bm_bist.v] \
    [file join $sram_dir RM_IHPSG13_1P_core_behavioral_bm_bist.v] \
    [file join $sram_dir RM_IHPSG13_2P_256x32_c2_bm_bist.v] \
    [file join $sram_dir RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v] \
    $cells \
    tb/sg13g2_slgcp_1.v \
    $netlist \
    $bench]
set bench_top  [file rootname [file tail $bench]]
set object_dir [file join $out_dir obj]
run_logged [file join $out_dir build.log] \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    -j $jobs --Mdir $object_dir -o $bench_top --top-module $bench_top {*}$sources

set log [file join $out_dir scan_flush.log]
catch {exec -ignorestderr [file join $object_dir $bench_top] +chain_length=$chain_length >& $log}
set handle [open $log]
set lines [split [string trim [read $handle]] \n]
close $handle
foreach line $lines {
    if {[regexp {^(- shift|- walking|SCAN FLUSH )} $line]} {
        puts $line
    }
}
if {[llength [lsearch -all $lines "SCAN FLUSH PASS*"]] != 1 || [lsearch $lines "SCAN FLUSH FAIL*"] >= 0} {
    if {[lsearch $lines "SCAN FLUSH FAIL*"] < 0} {
        puts "SCAN FLUSH FAIL simulation gave no verdict, see $log"
    }
    exit 1
}
