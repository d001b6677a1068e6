# ============================================================================
# clock.tcl  Partition trunk, forwarded clock and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $::project_root flow common clocks.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# The bits and the forwarded edge must start from one clock arrival, but
# the tree builder may spread the nine registers over leaves whose arrivals
# differ by tenths of a nanosecond. Two sibling leaves, each a copy of the
# leaf that clocks most transmit registers and fed from that leaf's input,
# take the nine registers and the inverter, five and five, and sit beside
# the register column.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

set leaf_loads {}
foreach name $::transmit_registers {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict incr leaf_loads [$net getName]
}
set leaf ""
dict for {net_name count} $leaf_loads {
    if {$leaf eq "" || $count > [lindex $leaf 1]} {
        set leaf [list $net_name $count]
    }
}
set leaf_driver [net_driver [$block findNet [lindex $leaf 0]]]
set parent_net [[$leaf_driver findITerm A] getNet]
set leaf_master [[$leaf_driver getMaster] getName]

set column_x 0.0
set column_y 0.0
foreach name $::transmit_registers {
    lassign [[$block findInst $name] getLocation] x y
    set column_x [expr {$column_x + [um $x]}]
    set column_y [expr {$column_y + [um $y]}]
}
set column_x [expr {$column_x / [llength $::transmit_registers] - 8.0}]
set column_y [expr {$column_y / [llength $::transmit_registers]}]

set inverter [$block findInst $::forward_inverter]
set sinks [lmap name $::transmit_registers {[$block findInst $name] findITerm CLK}]
lappend sinks [$inverter findITerm A]
set emptied {}
set half [expr {([llength $sinks] + 1) / 2}]
foreach index {0 1} {
    set buffer [new_cell $leaf_master transmit_leaf_$index $column_x \
        [expr {$column_y + ($index - 0.5) * 7.56}]]
    set net [new_clock_net transmit_leaf_net_$index]
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm X] connect $net
    foreach iterm [lrange $sinks [expr {$index * $half}] [expr {$index * $half + $half - 1}]] {
        set old [$iterm getNet]
        set inst [$iterm getInst]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        $inst setDoNotTouch $touch
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            lappend emptied $old
        }
    }
}

# A leaf left without sinks is removed, with any buffer chain above it that
# then drives nothing
set removed 0
set queue [lsort -unique $emptied]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver $net]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        lappend queue $input
    }
}
utl::info FLW 170 "$::forward_inverter and [llength $::transmit_registers] transmit registers on transmit_leaf_0 and transmit_leaf_1 under [$parent_net getName], $removed buffers removed"

# Delay gate chosen by hand at each corner alone
set match_delay [$block findInst ${::forward_port}_match]
if {[[$match_delay getMaster] getName] ne $::forward_delay_master} {
    $match_delay swapMaster [[ord::get_db] findMaster $::forward_delay_master]
}

# Two small buffers behind the delay gate move the forwarded edge about
# 0.1 ns later, which leaves the transmit window about 0.1 ns of setup and
# of hold slack at each corner alone
set forward_net [[$match_delay findITerm X] getNet]
set driver $match_delay
lassign [$match_delay getLocation] match_x match_y
$match_delay setDoNotTouch 0
$forward_net setDoNotTouch 0
set index 0
foreach master $::forward_trim_masters {
    set trim [new_cell $master ${::forward_port}_trim_$index [um $match_x] [um $match_y]]
    set trim_net [odb::dbNet_create $block ${::forward_port}_trim_net_$index]
    [$driver findITerm X] disconnect
    [$driver findITerm X] connect $trim_net
    [$trim findITerm A] connect $trim_net
    [$trim findITerm X] connect $forward_net
    foreach object [list $driver $trim_net] {
        $object setDoNotTouch 1
    }
    set driver $trim
    incr index
}
$driver setDoNotTouch 1
$forward_net setDoNotTouch 1

# Bits and their port buffers stay as placed: repair would undo the match
foreach name [ports_matching {ring_tx_data* ring_tx_frame}] {
    set port_wire [port_net $name]
    set buffer [[output_iterm $port_wire] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    $port_wire setDoNotTouch 1
    $buffer setDoNotTouch 1
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree buffers by load
# ----------------------------------------------------------------------------

source [file join $::project_root flow common clock_size.tcl]
split_clock_fanout
size_clock_buffers

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------

# core_clk runs west from its port along the south strip, just south of the
# partitions and north of the ring SRAMs. Each partition's pin is fed
# from the trunk through a branch buffer beside it, and the east branches
# get delay cells until they match the west one.
set trunk_buffer  sg13g2_buf_16
set trunk_step    250.0
set trunk_south_y 40.0

lassign [core_box] core_llx core_lly core_urx core_ury
# The trunk runs about 21 um below the partitions' south edge and its
# branch buffers 8 um higher, both clear of the partitions' 10 um halo
set part_bottom [tcl::mathfunc::min {*}[lmap inst [instances_of $::partition_master] {um [[$inst getBBox] yMin]}]]
set trunk_north_y [expr {$part_bottom - 21.18}]
set clock_port [$block findBTerm core_clk]
lassign [port_center core_clk] port_x port_y
set port_x [um $port_x]

set taps {}
foreach pin $::partition_clock_pins {
    lassign [$pin getAvgXY] valid x y
    lappend taps [list [um $x] [um $y] [[$pin getInst] getName]]
}
set taps [lsort -real -decreasing -index 0 $taps]
set west_tap [lindex $taps end 0]

# Trunk stops, east to west, with one at each tap
set stops {}
set x [expr {$port_x - 30.0}]
foreach tap $taps {
    set tap_x [lindex $tap 0]
    while {$x - $trunk_step > $tap_x + 0.5 * $trunk_step} {
        set x [expr {$x - $trunk_step}]
        lappend stops [list $x ""]
    }
    set x $tap_x
    lappend stops [list $x [lindex $tap 2]]
}

# A buffer at the port takes every load of the port net, so that the port's
# driving cell sees one fixed load while the trunk and the root delay are
# built behind it
set tree_loads [[$clock_port getNet] getITerms]
set port_loads {}
foreach iterm $tree_loads {
    lappend port_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell $trunk_buffer -load_pins $port_loads \
    -location [list [expr {$port_x - 10.0}] [um [lindex [port_center core_clk] 1]]] \
    -buffer_name core_clk_port_buffer -net_name core_clk_port_buffer
set source_net [[lindex $tree_loads 0] getNet]

# The top's tree hangs on a root buffer of its own beside the port, where
# delay cells go in later
set root_loads {}
foreach iterm $tree_loads {
    lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell $trunk_buffer -load_pins $root_loads \
    -location [list [expr {$port_x - 20.0}] $trunk_south_y] \
    -buffer_name core_clk_top_root -net_name core_clk_top_root
set root_buffer [[output_iterm [[lindex $tree_loads 0] getNet]] getInst]
set upstream $source_net
set index 0
foreach stop $stops {
    lassign $stop x partition
    set y $trunk_north_y
    set buffer [new_cell $trunk_buffer core_clk_trunk_$index $x $y]
    set output [new_clock_net core_clk_trunk_net_$index]
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $output
    if {$partition ne ""} {
        set branch [new_cell $trunk_buffer ${partition}_clock_buffer $x [expr {$trunk_north_y + 8.0}]]
        set branch_net [new_clock_net ${partition}_core_clk]
        [$branch findITerm A] connect $output
        [$branch findITerm X] connect $branch_net
        [[$block findInst $partition] findITerm core_clk] connect $branch_net
    }
    set upstream $output
    incr index
}
estimate_parasitics -placement

set arrivals {}
foreach tap $taps {
    set partition [lindex $tap 2]
    dict set arrivals $partition [pin_arrival $partition core_clk]
}
set west_partition [lindex $taps end 2]
set target [dict get $arrivals $west_partition]
foreach tap [lrange $taps 0 end-1] {
    set partition [lindex $tap 2]
    set added [delay_ahead ${partition}_clock_buffer A [expr {$target - [dict get $arrivals $partition]}] $partition]
    utl::info FLW 171 [format "%s clock pin %.3f ns, branch delayed %.3f ns" $partition \
        [dict get $arrivals $partition] $added]
}
foreach tap $taps {
    set partition [lindex $tap 2]
    utl::info FLW 172 [format "%s clock pin at %.3f ns" $partition [pin_arrival $partition core_clk]]
}

# ----------------------------------------------------------------------------
# East region branch
# ----------------------------------------------------------------------------

# The east region's own tree is short, so its registers come early. Its
# branch buffer is delayed to the mean arrival of the strip's free registers.
set east_root [$block findInst $::east_clock_root]
lassign [clock_sinks [[$east_root findITerm X] getNet]] east_pins
lassign [clock_sinks [$clock_port getNet]] all_pins
set east_names [lmap pin $east_pins {get_full_name $pin}]
set strip_pins {}
foreach pin $all_pins {
    if {[get_full_name $pin] ni $east_names} {
        lappend strip_pins $pin
    }
}
set early [expr {[mean_arrival $strip_pins] - [mean_arrival $east_pins]}]
if {$early > 0.05} {
    set added [delay_ahead $::east_clock_root A $early east_branch]
    utl::info FLW 179 [format "east region %d registers %.3f ns early, delayed %.3f ns" \
        [llength $east_pins] $early $added]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

balance_gated_branches [[$root_buffer findITerm X] getNet] gate

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again before the last balance and the repair that the flow's own tree step
# skipped. Its reference registers move with the top tree's root delay.
detailed_placement
set ::clock_tree_built 1
read_sdc $::level_sdc

# With both corners loaded, the forwarded clock's latency mixes them, and
# repair chases a transmit window that neither corner has. The bits' paths
# are held as placed, and the window is judged one corner at a time.
set_false_path -to [get_ports {ring_tx_data[*] ring_tx_frame}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Top tree against the partitions
# ----------------------------------------------------------------------------

# The top's registers are centred in the span from the earliest partition
# SRAM to the latest partition register, as the ECO centres them on the
# routed layout, so that the ECO only trims what the estimates miss
lassign [partition_clock_span] sram_after register_after
set top_pins [top_register_pins [$clock_port getNet]]

# Two passes, since each side's delay cells shift the other's load a little
for {set pass 0} {$pass < 2} {incr pass} {
    set pin_arrivals [lmap name $::partition_names {pin_arrival $name core_clk}]
    set low [expr {[tcl::mathfunc::min {*}$pin_arrivals] + $sram_after}]
    set high [expr {[tcl::mathfunc::max {*}$pin_arrivals] + $register_after}]
    set arrivals [lmap pin $top_pins {get_property $pin arrival_max_rise}]
    set top_low [tcl::mathfunc::min {*}$arrivals]
    set top_high [tcl::mathfunc::max {*}$arrivals]
    set lag [expr {($low + $high - $top_low - $top_high) / 2.0}]
    utl::info FLW 173 [format "top registers %.3f to %.3f ns, partition span %.3f to %.3f ns" \
        $top_low $top_high $low $high]
    if {$lag > 0.05} {
        set added [delay_ahead [$root_buffer getName] A $lag core_clk_top_$pass]
        utl::info FLW 174 [format "top tree delayed %.3f ns" $added]
    } elseif {$lag < -0.05} {
        set added [delay_ahead core_clk_trunk_0 A [expr {-$lag}] core_clk_trunk_$pass]
        utl::info FLW 174 [format "trunk delayed %.3f ns" $added]
    }
}
utl::info FLW 175 [format "top registers %.3f ns, %s clock pin %.3f ns" \
    [mean_arrival $top_pins] $west_partition [pin_arrival $west_partition core_clk]]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Receive lanes
# ----------------------------------------------------------------------------

# Each lane's data reach its capture register a few tenths of a nanosecond
# before ring_rx_clk does through its tree. Delay cells ahead of the D pin
# match the lane to the clock at the slow corner, counted from the port
# buffer beside the pin.
set index 0
foreach lane $::receive_registers {
    lassign $lane port buffer register
    set clock_arrival [pin_arrival $register CLK]
    set data_delay [expr {[pin_arrival $register D] - [pin_arrival $buffer A]}]
    set added [delay_ahead $register D [expr {$clock_arrival - $data_delay}] receive_$index]
    utl::info FLW 178 [format "%s data %.3f ns, clock %.3f ns, delayed %.3f ns" $port \
        $data_delay $clock_arrival $added]
    incr index
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design_helper
repair_timing_helper
detailed_placement

# global_connect passes over dont_touch cells, such as the forwarded
# clock's buffers, so they are released for it
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_cells $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
