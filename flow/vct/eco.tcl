# ============================================================================
# eco.tcl  Setup, hold and slew repair on the routed top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $::project_root flow common clocks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The constraints pass through unchanged. They are written before the
# tighter limits below enter the session.
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# From extract.tcl, run on the same database in a session of its own
read_spef $::env(EXTRACT_SPEF)
report_state before

# ----------------------------------------------------------------------------
# Start of the changes
# ----------------------------------------------------------------------------

remove_fillers
set before [net_pins]
set cells_before [placed_cells]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# A few leaves of the ring_tx_clk tree span up to 870 um of the strip, and
# their far registers saw a clock slew of 0.23 ns at the typical corner
# against the limit of 0.15 ns. Registers over 0.17 ns at the slow corner,
# about 0.14 ns at the typical one, get a buffer of their own at the centre
# of each group that lies within 150 um.
set slew_limit 0.17
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $slew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
}
set index 0
dict for {net_name iterms} $slow_pins {
    set placed [lsort -integer -index 1 [lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
    set groups {}
    set group {}
    foreach entry $placed {
        if {[llength $group] > 0 && [lindex $entry 1] - [lindex $group end 1] > [dbu 150.0]} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
    }
    lappend groups $group
    foreach group $groups {
        set x [expr {[::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group])}]
        set y [expr {[::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group])}]
        set loads [lmap entry $group {get_pins [[[lindex $entry 0] getInst] getName]/CLK}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [um $x] [um $y]] \
            -buffer_name clock_slew_$index -net_name clock_slew_$index
        utl::info FLW 191 [format "%d registers of %s on clock_slew_%d at %.1f %.1f" \
            [llength $group] $net_name $index [um $x] [um $y]]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Core clock against the partitions
# ----------------------------------------------------------------------------

# The tree was balanced on placement parasitics. Routed, the partition pins
# spread by about 0.2 ns and the top's registers came about 0.6 ns before
# the partitions' own, more than the flat skew limit of 0.7 ns can take.
# The extracted arrivals place delay cells ahead of each early partition's
# branch buffer and ahead of the top's root buffer. The cut clock nets are
# routed again below, and hold is repaired after the shift.
set ::delay_parasitics {}
set block [ord::get_db_block]
set pin_arrivals {}
foreach name $::partition_names {
    dict set pin_arrivals $name [pin_arrival $name core_clk]
}
set latest [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
dict for {name arrival} $pin_arrivals {
    if {$latest - $arrival > 0.03} {
        set added [delay_ahead ${name}_clock_buffer A [expr {$latest - $arrival}] ${name}_routed]
        utl::info FLW 182 [format "%s clock pin %.3f ns, delayed %.3f ns to %.3f ns" \
            $name $arrival $added [pin_arrival $name core_clk]]
    }
}

# The east region's own short tree came 0.3 ns before the strip's routed
# registers (record top-08). Its branch buffer is delayed to the strip's
# mean arrival before the top is centred.
set east_root [$block findInst $::east_clock_root]
lassign [clock_sinks [[$east_root findITerm X] getNet]] east_pins
lassign [clock_sinks [[$block findBTerm core_clk] getNet]] all_pins
set east_names [lmap pin $east_pins {get_full_name $pin}]
set strip_pins [lmap pin $all_pins {expr {[get_full_name $pin] in $east_names ? [continue] : $pin}}]
set early [expr {[mean_arrival $strip_pins] - [mean_arrival $east_pins]}]
if {$early > 0.03} {
    set added [delay_ahead $::east_clock_root A $early east_routed]
} else {
    set added 0.0
}
utl::info FLW 188 [format "east region %d registers %.3f ns early, delayed %.3f ns" \
    [llength $east_pins] $early $added]

# The top's registers are centred in the partitions' span, from the
# earliest partition SRAM to the latest partition register
set earliest [tcl::mathfunc::min {*}[lmap name $::partition_names {pin_arrival $name core_clk}]]
set latest [tcl::mathfunc::max {*}[lmap name $::partition_names {pin_arrival $name core_clk}]]
lassign [partition_clock_span] sram_after register_after
set low [expr {$earliest + $sram_after}]
set high [expr {$latest + $register_after}]
set top_pins [top_register_pins [[$block findBTerm core_clk] getNet]]
set arrivals [lmap pin $top_pins {get_property $pin arrival_max_rise}]
set lag [expr {($low + $high - [tcl::mathfunc::min {*}$arrivals] - [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
set root_buffer ""
foreach inst [$block getInsts] {
    if {[string match core_clk_top_root* [$inst getName]]} {
        set root_buffer [$inst getName]
    }
}
if {$root_buffer eq ""} {
    utl::error FLW 183 "no core_clk_top_root buffer"
}
if {$lag > 0.03} {
    set added [delay_ahead $root_buffer A $lag core_clk_routed]
} else {
    set added 0.0
}
set arrivals [lmap pin $top_pins {get_property $pin arrival_max_rise}]
utl::info FLW 184 [format "top registers %.3f ns early, delayed %.3f ns, now %.3f to %.3f ns in %.3f to %.3f ns" \
    $lag $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $low $high]

# The drop buffer's core clock pin hangs on the tree builder's macro tree,
# which came 0.76 ns before the latest partition register once the tree
# used small cells, over the flat skew limit of 0.7 ns. Its read path into
# the top's registers leaves about 0.22 ns of setup slack for a later clock.
# A ring SRAM's core clock pin more than 0.6 ns before the latest register
# gets one sg13g2_buf_4 beside the pin, about 0.15 ns routed. A buf_2 there
# gave 0.23 ns, which left 0.001 ns of setup. Flat timing read the latest
# top register 0.08 ns later than this session does on the partitions'
# views (TG7), so the bound keeps 0.1 ns from the 0.7 ns limit.
set sram_reference [tcl::mathfunc::max $high {*}$arrivals]
foreach sram [instances_of $::sram_master] {
    foreach iterm [$sram getITerms] {
        if {![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name [$sram getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $pin_name]
        if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set early [expr {$sram_reference - 0.6 - [get_property $pin arrival_max_rise]}]
        if {$early > 0.03} {
            lassign [$iterm getAvgXY] valid pin_x pin_y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [um $pin_x] [um $pin_y]] \
                -buffer_name sram_routed_delay_0 -net_name sram_routed_delay_0
        }
        utl::info FLW 187 [format "%s %.3f ns early" $pin_name $early]
    }
}

# ----------------------------------------------------------------------------
# Receive lanes
# ----------------------------------------------------------------------------

# The lanes were matched to ring_rx_clk on placement parasitics, and routed
# their data came 0.1 to 0.25 ns late. Each lane more than 0.08 ns late gets
# faster delay cells, one swap at a time, until it is within 0.08 ns.
set faster {
    sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    sg13g2_dlygate4sd1_1 {sg13g2_buf_2}
}
proc lane_skew {buffer register} {
    return [expr {[pin_arrival $register D] - [pin_arrival $buffer A] - [pin_arrival $register CLK]}]
}
# Antenna diodes on a lane's nets are no stage of it
proc lane_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]
              ? $iterm : [continue]}
    }
}
foreach port [ports_matching {ring_rx_data* ring_rx_frame}] {
    set buffer [[lindex [lane_loads [port_net $port]] 0] getInst]
    set chain {}
    set inst $buffer
    while {![is_scan_flop $inst]} {
        set loads [lane_loads [[$inst findITerm X] getNet]]
        set inst [[lindex $loads 0] getInst]
        if {![is_scan_flop $inst]} {
            lappend chain $inst
        }
    }
    set register [$inst getName]
    set skew [lane_skew [$buffer getName] $register]
    set start $skew
    set swaps 0
    while {$skew > 0.08 && $swaps < 3} {
        set best ""
        foreach cell $chain {
            set master [[$cell getMaster] getName]
            if {![dict exists $faster $master]} {
                continue
            }
            foreach candidate [dict get $faster $master] {
                replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$candidate] 0]
                set trial [lane_skew [$buffer getName] $register]
                replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
                if {$trial > -0.08 && ($best eq "" || abs($trial) < abs([lindex $best 2]))} {
                    set best [list $cell $candidate $trial]
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best cell candidate trial
        replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$candidate] 0]
        set skew [lane_skew [$buffer getName] $register]
        incr swaps
    }
    utl::info FLW 185 [format "%s lane %.3f ns late, %d swaps, now %.3f ns" $port $start $swaps $skew]
}

# ----------------------------------------------------------------------------
# Timing and load repair
# ----------------------------------------------------------------------------

# Setup is repaired by sizing and pin swaps alone, since the SPEF does not
# cover the nets that a new buffer would make. The margin covers sign-off's
# maximum RC, which read the long exchange paths 0.5 ns worse than the
# nominal extraction here. Hold buffers sit on short nets beside their
# loads, with 0.1 ns of margin, because flat timing of both levels reads
# the input ports' hold up to 0.06 ns worse than the top with the
# partition's views (the partitions' earliest leaves set the port budget).
# The forwarded clock's cells are dont_touch and keep their match.
repair_timing -setup -sequence sizeup,swap -setup_margin 0.55 -match_cell_footprint \
    -skip_last_gasp -verbose

# Sign-off reads a weak driver on a long net much slower than the nominal
# extraction: on TG7 the path into u_xchg's units clock gate, through three
# sg13g2_buf_1 fanout buffers and an a221oi_1 into 53 fF, kept +0.31 ns here
# and missed by 0.05 ns in sign-off. Endpoints still within the margin get a
# second pass that may change a cell's footprint, and the resized cells are
# legalised with the new ones below.
repair_timing -setup -sequence sizeup -setup_margin 0.55 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.1 -match_cell_footprint -verbose

# In shift, test_mode takes core_rst_n straight to every reset pin, and the
# port's budget counts from the mean clock arrival. The east region's branch
# comes after that mean, so its reset synchronizer missed removal by up to
# 0.09 ns at the fast corner (record top-08). A delay cell of about 0.2 ns
# at that corner goes ahead of the reset pins under the east branch that
# the port drives through buffers alone. Recovery from the port has 7 ns.
set east_instances [lmap name $east_names {file dirname $name}]
set reset_pins {}
set queue [list [port_net core_rst_n]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {_buf_} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && [$inst getName] in $east_instances} {
            lappend reset_pins $iterm
        }
    }
}
if {[llength $reset_pins] > 0} {
    lassign [[lindex $reset_pins 0] getAvgXY] valid x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
        -load_pins [lmap iterm $reset_pins {get_pins [[$iterm getInst] getName]/RESET_B}] \
        -location [list [um $x] [um $y]] -buffer_name east_reset_delay -net_name east_reset_delay
}
utl::info FLW 189 "[llength $reset_pins] reset pins under the east branch behind a delay cell"

# Sign-off extracts about 12% more capacitance at the slow corner than the
# nominal rules give, so drivers within that of a limit count as over
set_max_transition 2.2 [current_design]
set_max_capacitance 0.26 [current_design]
upsize_overloaded_drivers

# An SRAM output may load 64 fF. One whose wire spans more than 150 um
# (about 45 fF of wire, which sign-off reads 12% heavier) drives it through
# a buffer beside the pin. A buf_2 there took 0.25 ns into 61 fF, which
# left the drop buffer's read path 0.014 ns short once its clock came later.
set index 0
foreach inst [instances_of $::sram_master] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] valid x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[um $span] <= 150.0} {
            continue
        }
        lassign [$iterm getAvgXY] valid x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [list [um $x] [um $y]] \
            -buffer_name sram_output_buffer_$index -net_name sram_output_$index
        incr index
    }
}
utl::info FLW 181 "$index SRAM outputs buffered"
place_changed_cells $cells_before
check_placement -verbose

utl::info FLW 180 "[destroy_changed_wires $before] nets rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

route_with_antennas [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]

# Gates within 5% of an antenna limit get a diode beside them, since the
# kit's stricter deck reads up to about 1% more than the router's checker
protect_gates_near_limit [file join $::env(REPORTS_DIR) 5_4_eco_antenna.rpt] 5 sg13g2_antennanp \
    [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
filler_placement $::env(FILL_CELLS)
check_placement

# global_connect passes over dont_touch cells, so they are released for it
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_cells $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held_cells {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
