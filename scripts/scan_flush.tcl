# ============================================================================
# scan_flush.tcl  Scan shift simulation of a final netlist
# ============================================================================

# Run with tclsh from the project root:
#   tclsh scripts/scan_flush.tcl -netlist FILE -bench FILE ?-out DIR? ?-jobs N? ?-cut N?
#   tclsh scripts/scan_flush.tcl -netlist TOP -part PARTITION -bench FILE -bench FILE ...
# -cut N ties the scan data input of the Nth scan register, in netlist order,
# to 0 in a copy of the netlist, which the check must then fail.
# With -part the netlist is the top's, each chain is traced from scan_out[k]
# back to scan_in[k] through both netlists, and the first bench is the top.
set netlist      ""
set part_netlist ""
set out_dir      build/checks/scan
set benches      {}
set jobs         4
set cut          0
foreach {option value} $argv {
    switch -- $option {
        -netlist { set netlist $value }
        -part    { set part_netlist $value }
        -out     { set out_dir $value }
        -bench   { lappend benches $value }
        -jobs    { set jobs $value }
        -cut     { set cut $value }
        default  { puts "SCAN FLUSH FAIL unknown option $option"; exit 1 }
    }
}
if {[llength $benches] == 0} {
    set benches [list tb/vct_part_scan_tb.v]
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

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

if {$netlist eq "" || ![file readable $netlist]} {
    fail "netlist '$netlist' not readable"
}
if {$part_netlist ne "" && ![file readable $part_netlist]} {
    fail "partition netlist '$part_netlist' not readable"
}
foreach bench $benches {
    if {![file readable $bench]} {
        fail "bench '$bench' not readable"
    }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

proc net_name {token} {
    return [string trim [string trimleft $token \\]]
}

# Ports, output pins and, unless only ports are wanted, every instance's
# single-bit connections and the driver of each net. Bus connections are
# skipped, since no scan or clock path runs through one.
proc read_netlist {file {ports_only 0}} {
    set text [read_text $file]
    regsub -all -line {(^|\s)//.*$} $text {\1} text
    regsub -all -line {^\s*`.*$} $text {} text
    set module ""
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            set statement $rest
            set module ""
        }
        if {$statement eq "" || [string match wire* $statement]} {
            continue
        }
        if {[regexp {^module\s+([^\s(]+)} $statement -> name]} {
            set module $name
            set ::outputs($module) {}

            # Port declarations in the header
            foreach {- direction port} [regexp -all -inline \
                    {(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\d+:\d+\]\s*)?(\w+)} $statement] {
                set ::port_dir($module,$port) $direction
                if {$direction eq "output"} {
                    lappend ::outputs($module) $port
                }
            }
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement \
                -> direction high low names]} {
            foreach name [split $names ,] {
                set name [net_name $name]
                if {$direction eq "output"} {
                    lappend ::outputs($module) $name
                }
                if {$high eq ""} {
                    set ::port_dir($module,$name) $direction
                } else {
                    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                        set ::port_dir($module,$name\[$bit\]) $direction
                    }
                }
            }
            continue
        }
        if {$ports_only} {
            continue
        }
        if {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
            set ::driver($module,[net_name $target]) [list "" [net_name $source]]
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell inst connections]} {
            continue
        }
        set inst [net_name $inst]
        set ::cell_of($module,$inst) $cell
        lappend ::instances($module) $inst
        foreach {- pin token} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]*)\s*\)} $connections] {
            set net [net_name $token]
            set ::pin_net($module,$inst,$pin) $net
            if {$net ne "" && [info exists ::outputs($cell)] && $pin in $::outputs($cell)} {
                set ::driver($module,$net) [list $inst $pin]
            }
        }
    }
}

proc is_input {module net} {
    return [expr {[info exists ::port_dir($module,$net)] && $::port_dir($module,$net) eq "input"}]
}

# Spare registers stand tied off beside the logic and join no chain until
# an ECO uses one, which takes its scan data pin off the spare's tie net
proc is_spare {module inst} {
    return [expr {[string match spare_* $inst]
                  && [string match *_tied $::pin_net($module,$inst,SCD)]}]
}

proc is_scan_register {module inst} {
    return [expr {[info exists ::pin_net($module,$inst,SCD)] && ![is_spare $module $inst]}]
}

# Input pin that passes a buffer's, inverter's or clock gate's signal on,
# with 1 where it inverts
proc pass_through {cell pin} {
    if {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $cell] && $pin eq "X"} {
        return {A 0}
    }
    if {[regexp {^sg13g2_inv_\d+$} $cell] && $pin eq "Y"} {
        return {A 1}
    }
    if {[regexp {^sg13g2_s?lgcp_\d+$} $cell] && $pin eq "GCLK"} {
        return {CLK 0}
    }
    return {}
}

# ----------------------------------------------------------------------------
# Chain and clock tracing
# ----------------------------------------------------------------------------

# Walk back from a scan output to the scan input through scan registers,
# buffers and inverters, and through blocks whose own chain is known.
# Registers come out in shift order.
proc trace_chain {module out_net in_net} {
    set registers {}
    set blocks {}
    set length 0
    set inverted 0
    set net $out_net
    set seen [dict create]
    while {$net ne $in_net} {
        if {[dict exists $seen $net]} {
            error "runs in a loop at $net"
        }
        dict set seen $net 1
        if {[regexp {^\d*'[bh]} $net]} {
            error "is tied to $net"
        }
        if {[is_input $module $net]} {
            error "starts at $net, not at $in_net"
        }
        if {![info exists ::driver($module,$net)]} {
            error "net $net has no driver"
        }
        lassign $::driver($module,$net) inst pin
        if {$inst eq ""} {
            set net $pin
            continue
        }
        set cell $::cell_of($module,$inst)
        if {[is_scan_register $module $inst] && $pin in {Q Q_N}} {
            set registers [linsert $registers 0 $inst]
            incr length
            set inverted [expr {$inverted ^ ($pin eq "Q_N")}]
            set net $::pin_net($module,$inst,SCD)
        } elseif {[info exists ::block_chain($cell)] && $pin eq [lindex $::block_chain($cell) 1]} {
            lassign $::block_chain($cell) block_in block_out block_length block_inverted
            set blocks [linsert $blocks 0 $inst]
            incr length $block_length
            set inverted [expr {$inverted ^ $block_inverted}]
            set net $::pin_net($module,$inst,$block_in)
        } elseif {[llength [set input [pass_through $cell $pin]]] > 0} {
            set inverted [expr {$inverted ^ [lindex $input 1]}]
            set net $::pin_net($module,$inst,[lindex $input 0])
        } else {
            error "runs into $cell $inst pin $pin"
        }
        if {$net eq ""} {
            error "is open at $inst"
        }
    }
    return [dict create registers $registers blocks $blocks length $length inverted $inverted]
}

# Clock port behind a net, or "logic CELL INST" where a gate other than a
# buffer or clock gate drives the clock
proc clock_root {module net} {
    set path {}
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists ::clock_memo($module,$net)]} {
            set root $::clock_memo($module,$net)
            break
        }
        lappend path $net
        if {[is_input $module $net]} {
            set root $net
            break
        }
        if {![info exists ::driver($module,$net)]} {
            set root "undriven $net"
            break
        }
        lassign $::driver($module,$net) inst pin
        if {$inst eq ""} {
            set net $pin
            continue
        }
        set input [pass_through $::cell_of($module,$inst) $pin]
        if {[llength $input] == 0} {
            set root "logic $::cell_of($module,$inst) $inst"
            break
        }
        set net $::pin_net($module,$inst,[lindex $input 0])
    }
    foreach step $path {
        set ::clock_memo($module,$step) $root
    }
    return $root
}

# Clock ports that reach a traced chain's registers, blocks included
proc chain_clocks {module chain} {
    set roots [dict create]
    foreach inst [dict get $chain registers] {
        dict set roots [clock_root $module $::pin_net($module,$inst,CLK)] 1
    }
    foreach inst [dict get $chain blocks] {
        foreach block_clock $::block_clocks($::cell_of($module,$inst)) {
            if {![info exists ::pin_net($module,$inst,$block_clock)]} {
                dict set roots "open $inst/$block_clock" 1
            } else {
                dict set roots [clock_root $module $::pin_net($module,$inst,$block_clock)] 1
            }
        }
    }
    return [dict keys $roots]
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
# Chain length
# ----------------------------------------------------------------------------

# Only scan registers have a scan data pin, so SCD counts the chain.
# The clock gates share the SCE name and are left out by that.
# A spare counts only once an ECO has taken it off its tie net.
set text [read_text $netlist]
set spare_count 0
foreach spare [regexp -all -inline {\msg13g2_\w+\s+spare_\w+\s*\([^;]*\);} $text] {
    if {[string match *_tied* $spare]} {
        set text [string map [list $spare {}] $text]
        if {[regexp {^sg13g2_sdf} $spare]} {
            incr spare_count
        }
    }
}
set scan_pins [regexp -all -inline -indices {\.SCD\s*\(\s*[^()]*?\s*\)} $text]
set chain_length [llength $scan_pins]
set gate_count [regexp -all {(?n)^\s*sg13g2_slgcp_\d+\s} $text]
if {$chain_length == 0 && $part_netlist eq ""} {
    fail "no scan registers in $netlist"
}

if {$part_netlist eq ""} {
    puts [format "%-26s %d" "scan registers" $chain_length]
    puts [format "%-26s %d" "spare registers" $spare_count]
    puts [format "%-26s %d" "clock gates" $gate_count]
} else {
    read_netlist $cells 1
    read_netlist tb/sg13g2_slgcp_1.v 1
    read_netlist $part_netlist
    read_netlist $netlist

    # Partition chain, from its own ports
    set part_module ""
    foreach module [array names instances] {
        if {[info exists port_dir($module,scan_in)] && [info exists port_dir($module,scan_out)]} {
            set part_module $module
        }
    }
    if {$part_module eq ""} {
        fail "no module with scan_in and scan_out ports in $part_netlist"
    }
    if {[catch {trace_chain $part_module scan_out scan_in} part_chain]} {
        fail "$part_module chain $part_chain"
    }
    set part_registers 0
    foreach inst $instances($part_module) {
        incr part_registers [is_scan_register $part_module $inst]
    }
    set part_clocks [chain_clocks $part_module $part_chain]
    set part_length [dict get $part_chain length]
    set block_chain($part_module) [list scan_in scan_out $part_length [dict get $part_chain inverted]]
    set block_clocks($part_module) $part_clocks
    if {$part_length != $part_registers} {
        fail "$part_module chain holds $part_length of its $part_registers scan registers"
    }
    if {[llength $part_clocks] != 1 || ![is_input $part_module [lindex $part_clocks 0]]} {
        fail "$part_module chain is clocked from [join $part_clocks {, }]"
    }

    # Top chains, one per scan output
    set top_module ""
    foreach module [array names instances] {
        if {$module ne $part_module && [info exists port_dir($module,scan_out\[0\])]} {
            set top_module $module
        }
    }
    if {$top_module eq ""} {
        fail "no module with a scan_out bus in $netlist"
    }
    set top_registers {}
    set partitions {}
    foreach inst $instances($top_module) {
        if {[is_scan_register $top_module $inst]} {
            lappend top_registers $inst
        }
        if {$cell_of($top_module,$inst) eq $part_module} {
            lappend partitions $inst
        }
    }
    puts [format "%-26s %d at the top, %d in each of %d %s" "scan registers" \
        [llength $top_registers] $part_registers [llength $partitions] $part_module]
    puts [format "%-26s %d" "clock gates" $gate_count]

    set chain_count 0
    while {[info exists port_dir($top_module,scan_out\[$chain_count\])]} {
        incr chain_count
    }
    set on_chain [dict create]
    set broken 0
    set plusargs {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set label [format "chain %d" $index]
        if {[catch {trace_chain $top_module scan_out\[$index\] scan_in\[$index\]} chain]} {
            puts [format "%-26s FAIL, scan_out\[%d\] %s" $label $index $chain]
            set broken 1
            continue
        }
        foreach inst [concat [dict get $chain registers] [dict get $chain blocks]] {
            dict set on_chain $inst $index
        }
        set clocks [chain_clocks $top_module $chain]
        set route [concat scan_in\[$index\] [dict get $chain blocks] scan_out\[$index\]]
        puts [format "%-26s %5d registers  %-12s %s" $label [dict get $chain length] \
            [join $clocks ,] [join $route " -> "]]
        if {[llength $clocks] != 1 || ![is_input $top_module [lindex $clocks 0]]} {
            puts [format "%-26s FAIL, clocked from %s" $label [join $clocks {, }]]
            set broken 1
        }
        lappend plusargs +chain_length_$index=[dict get $chain length] \
            +chain_invert_$index=[dict get $chain inverted] +chain_clock_$index=[lindex $clocks 0]
    }
    set missing {}
    foreach inst [concat $top_registers $partitions] {
        if {![dict exists $on_chain $inst]} {
            lappend missing $inst
        }
    }
    if {[llength $missing] > 0} {
        puts [format "%-26s %d, such as %s" "not on a chain" [llength $missing] [lindex $missing 0]]
        set broken 1
    }
    if {$chain_count == 0 || $broken} {
        fail "chain structure of $netlist"
    }
}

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
    if {$part_netlist eq ""} {
        puts [format "%-26s %s in %s" "cut connection" $removed $netlist]
    } else {
        set victim [lindex $top_registers [expr {$cut - 1}]]
        puts [format "%-26s %s of %s, chain %d, in %s" "cut connection" $removed $victim \
            [dict get $on_chain $victim] $netlist]
    }
}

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
    {*}[expr {$part_netlist eq "" ? {} : [list $part_netlist]}] \
    $netlist \
    {*}$benches]
set bench_top  [file rootname [file tail [lindex $benches 0]]]
set object_dir [file join $out_dir obj]
run_logged [file join $out_dir build.log] \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    -j $jobs --Mdir $object_dir -o $bench_top --top-module $bench_top {*}$sources

if {$part_netlist eq ""} {
    set plusargs [list +chain_length=$chain_length]
}
set log [file join $out_dir scan_flush.log]
catch {exec -ignorestderr [file join $object_dir $bench_top] {*}$plusargs >& $log}
set handle [open $log]
set lines [split [string trim [read $handle]] \n]
close $handle

# Chains end in any order. Their lines are sorted by chain, and lsort keeps
# each chain's own lines in order.
proc chain_order {first second} {
    regexp {^- chain (\d+)} $first -> first_chain
    regexp {^- chain (\d+)} $second -> second_chain
    return [expr {$first_chain - $second_chain}]
}
set chain_lines [lsort -command chain_order [lsearch -all -inline -regexp $lines {^- chain \d+}]]
set lines [concat $chain_lines [lsearch -all -inline -not -regexp $lines {^- chain \d+}]]
foreach line $lines {
    if {[regexp {^(- shift|- walking|- chain|SCAN FLUSH )} $line]} {
        puts $line
    }
}
if {[llength [lsearch -all $lines "SCAN FLUSH PASS*"]] != 1 || [lsearch $lines "SCAN FLUSH FAIL*"] >= 0} {
    if {[lsearch $lines "SCAN FLUSH FAIL*"] < 0} {
        puts "SCAN FLUSH FAIL simulation gave no verdict, see $log"
    }
    exit 1
}
