# Clock trees

source [file join [file dirname [info script]] settings.tcl]
flow_start cts
flow_open place 0 placement

set block [ord::get_db_block]
set db [ord::get_db]

# The clock gate that drives a net, or nothing
proc driving_gate {net} {
    foreach iterm [signal_iterms $net OUTPUT] {
        set master_name [[[$iterm getInst] getMaster] getName]
        foreach pattern $::cts(clock_gates) {
            if {[string match $pattern $master_name]} { return [$iterm getInst] }
        }
    }
    return ""
}

# Take the macros' clock pins off the tree, to hang them on a branch of their
# own. A macro behind clock gates hangs by the gates' clock pins, so that each
# gate ends its macro's branch in place of the last buffer.
set macro_pins {}
set measured_pins [dict create]
set gate_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || ![string match *clk [$mterm getName]]} { continue }
        dict lappend measured_pins [$inst getName] $iterm
        set gate [driving_gate [$iterm getNet]]
        if {$gate eq ""} {
            lappend macro_pins [list $iterm [$iterm getNet] [$inst getName]]
            $iterm disconnect
            continue
        }
        set sink [$gate findITerm CLK]
        if {[$sink getNet] eq "NULL"} { continue }
        lappend macro_pins [list $sink [$sink getNet] [$inst getName]]
        lappend gate_pins $sink
        $sink disconnect
    }
}
flow_note "[llength $macro_pins] macro clock pins taken off the tree, [llength $gate_pins] of them through clock gates"

# Build the register trees on deliberate clock wires
set_wire_rc -clock -layer $cts(wire_layer)
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -sink_clustering_enable
set clock_tree_built 1
flow_read_sdc
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# Drop the early macro clock that the constraints give before the tree
unset_clock_latency [lmap iterm [concat {*}[dict values $measured_pins] $gate_pins] {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]

proc driver_location {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set core [[ord::get_db_block] getCoreArea]
        return [list [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}] \
            [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]]
    }
    foreach iterm [signal_iterms $net OUTPUT] {
        set box [[$iterm getInst] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "cts: [$net getName] has no driver"
}

proc driver_pin {net} {
    foreach bterm [$net getBTerms] {
        return [get_ports [$bterm getName]]
    }
    return [sta::db_to_sta_pin [lindex [signal_iterms $net OUTPUT] 0]]
}

# Nets of a source's tree above its clock gates, each as {net ps x y} with
# the early arrival at the fast corner
proc tree_taps {source} {
    set taps {}
    set queue [list $source]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        lappend taps [list $net [lindex [early_arrival [driver_pin $net] fast] 1] {*}[driver_location $net]]
        foreach load [signal_iterms $net INPUT] {
            set inst [$load getInst]
            if {[is_buffer $inst] && ![string match macro_clock_* [$inst getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $taps
}

# Move a point off the macros and their halos, to the nearest edge
proc clear_of_macros {x y} {
    set halo [dbu $::macros(halo)]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc buffer_count {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    return [expr {1 + max(1, int(ceil(double($length) / [dbu $::cts(branch_span)])))}]
}

# Run a chain of buffers from the tap net to the macro's clock pins, the
# first beside the tap's driver and the last beside the pins, so that the
# tree's net takes one input and no buffer drives more than the span. A net
# must not share its buffer's name, or extraction files its wires under the
# instance and the sign-off's timer reads the net without them.
proc build_branch {name tap count iterms} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::cts(macro_buffer)]
    set box [[lindex $iterms 0] getBBox]
    lassign [driver_location $tap] x0 y0
    set x1 [$box xCenter]
    set y1 [$box yCenter]
    set input $tap
    set made {}
    for {set k 0} {$k < $count} {incr k} {
        set x [expr {$count > 1 ? $x0 + ($x1 - $x0) * $k / ($count - 1) : $x1}]
        set y [expr {$count > 1 ? $y0 + ($y1 - $y0) * $k / ($count - 1) : $y1}]
        set buffer [odb::dbInst_create $block $master "${name}_$k"]
        $buffer setLocation {*}[clear_of_macros $x $y]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net_$k"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        lappend made $buffer $net
        set input $net
    }
    foreach iterm $iterms {
        $iterm connect $input
    }
    return $made
}

proc remove_branch {made} {
    foreach {buffer net} $made {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

proc macro_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [lindex [early_arrival [sta::db_to_sta_pin $iterm] fast] 1]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Input of the register tree's root on a source net
proc register_root {source} {
    foreach load [signal_iterms $source INPUT] {
        if {![string match macro_clock_* [[$load getInst] getName]]} { return $load }
    }
    error "cts: [$source getName] drives no register tree"
}

# Group the macro clock pins by macro and source
set branches [dict create]
foreach item $macro_pins {
    lassign $item iterm net macro_name
    dict lappend branches "$macro_name [$net getName]" $iterm
    dict set macro_of "$macro_name [$net getName]" $macro_name
}
set index 0
dict for {key iterms} $branches {
    dict set name_of $key "macro_clock_$index"
    incr index
}

# Take the median step from a tree net to the nets below it as the first
# guess of a branch buffer's delay
set steps {}
foreach source_name [lsort -unique [lmap key [dict keys $branches] {lindex $key 1}]] {
    set taps [tree_taps [$block findNet $source_name]]
    set arrival_of [dict create]
    foreach tap $taps { dict set arrival_of [[lindex $tap 0] getName] [lindex $tap 1] }
    foreach tap $taps {
        lassign $tap net time
        set driver [lindex [signal_iterms $net OUTPUT] 0]
        if {$driver eq ""} { continue }
        set above [[[$driver getInst] findITerm A] getNet]
        if {[dict exists $arrival_of [$above getName]]} {
            lappend steps [expr {$time - [dict get $arrival_of [$above getName]]}]
        }
    }
}
set first_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
flow_note [format "first guess of a branch buffer's delay %.1f ps at FF" $first_step]
set buffer_delay [dict create]
set gate_delay [dict create]
dict for {key iterms} $branches {
    dict set buffer_delay $key $first_step
    dict set gate_delay $key [expr {[lsearch -exact $gate_pins [lindex $iterms 0]] >= 0 ? $first_step : 0.0}]
}

# Stand each macro clock gate beside its macro's clock pin, clear of the
# halo. A gate drives the macro's 25 fF clock pin, which the smallest gate
# does slowly.
foreach sink $gate_pins {
    set gate [$sink getInst]
    set pin [lindex [signal_iterms [[$gate findITerm GCLK] getNet] INPUT] 0]
    set box [$pin getBBox]
    $gate swapMaster [$db findMaster $cts(macro_gate)]
    $gate setLocation {*}[clear_of_macros [$box xCenter] [$box yCenter]]
    $gate setPlacementStatus PLACED
}
flow_note "[llength $gate_pins] macro clock gates moved beside their macros as $cts(macro_gate)"

# Aim each macro at the mean register arrival of its clock, less the lead,
# at the fast corner, where the macros' hold binds. Each round builds the
# best untried branch for every macro that misses its aim and measures it.
# Among taps within the tolerance the shortest branch wins, because it
# shares the most of the register tree. Where a macro cannot come early
# enough even from the source, the register tree is delayed behind its root
# by one buffer and the branches are tried afresh. Only a measured branch
# can call for that, since the first guess of a stage's delay is coarse.
set made_of [dict create]
set tap_of [dict create]
set error_of [dict create]
set tried [dict create]
set delays [dict create]
for {set round 0} {$round < 12} {incr round} {
    set arrivals [register_arrivals fast]
    set taps_of [dict create]
    set late {}
    set rebuilt 0
    dict for {key iterms} $branches {
        set source_name [lindex $key 1]
        if {![dict exists $taps_of $source_name]} {
            set source [$block findNet $source_name]
            dict set taps_of $source_name [tree_taps $source]
            lassign [early_arrival [driver_pin $source] fast] clock
            dict set mean_of $source_name [mean_arrival $arrivals $clock]
        }
        if {[dict exists $error_of $key] && abs([dict get $error_of $key]) <= $cts(lead_tolerance)} { continue }
        set aim [expr {[dict get $mean_of $source_name] - $cts(macro_lead)}]
        set box [[lindex $iterms 0] getBBox]
        set to [list [$box xCenter] [$box yCenter]]
        set step [dict get $buffer_delay $key]
        set best ""
        set earliest ""
        foreach tap [dict get $taps_of $source_name] {
            lassign $tap net time x y
            set shortest [buffer_count [list $x $y] $to]
            set fewest [expr {[lsearch -exact $gate_pins [lindex $iterms 0]] >= 0 ? $shortest - 1 : $shortest}]
            for {set count $fewest} {$count <= $shortest + 2} {incr count} {
                set error [expr {$time + $step * $count + [dict get $gate_delay $key] - $aim}]
                if {$earliest eq "" || $error < $earliest} { set earliest $error }
                if {[dict exists $tried $key [$net getName] $count]} { continue }
                set outside [expr {abs($error) > $cts(lead_tolerance)}]
                set cost [list $outside [expr {$outside ? abs($error) : $count}]]
                if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
                    ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                    set best [list $cost $net $count]
                }
            }
        }
        if {$earliest > $cts(lead_tolerance) && [dict exists $error_of $key]} {
            lappend late $source_name
        }
        if {$best eq ""} { continue }
        lassign $best cost net count
        if {[dict exists $made_of $key]} {
            remove_branch [dict get $made_of $key]
        }
        dict set made_of $key [build_branch [dict get $name_of $key] $net $count $iterms]
        dict set tap_of $key [list [$net getName] $count]
        incr rebuilt
    }
    foreach source_name [lsort -unique $late] {
        set root [register_root [$block findNet $source_name]]
        set added [expr {[dict exists $delays $source_name] ? [dict get $delays $source_name] : 0}]
        set box [[$root getInst] getBBox]
        insert_buffer -buffer_cell $cts(delay_buffer) -load_pins [sta::db_to_sta_pin $root] \
            -buffer_name "clock_delay_${source_name}_$added" -net_name "clock_delay_${source_name}_net_$added" \
            -location [list [um [$box xMin]] [um [$box yMin]]]
        dict set delays $source_name [incr added]
        flow_note "register tree of $source_name behind $added delay buffers"
        set tried [dict create]
        set error_of [dict create]
    }
    flow_note "macro branch round $round: $rebuilt rebuilt"
    if {$rebuilt == 0 && $late eq {}} { break }
    estimate_parasitics -placement
    if {$late ne {}} { continue }
    dict for {key iterms} $branches {
        set arrival [macro_arrival [dict get $measured_pins [dict get $macro_of $key]]]
        set sink_arrival [macro_arrival $iterms]
        lassign [dict get $tap_of $key] net_name count
        set net [$block findNet $net_name]
        set time [lindex [early_arrival [driver_pin $net] fast] 1]
        set error [expr {$arrival - [dict get $mean_of [lindex $key 1]] + $cts(macro_lead)}]
        dict set buffer_delay $key [expr {($sink_arrival - $time) / $count}]
        dict set gate_delay $key [expr {$arrival - $sink_arrival}]
        dict set error_of $key $error
        dict set tried $key $net_name $count $error
    }
}

# Keep the branch of each macro that came nearest its aim
set rebuilt 0
dict for {key iterms} $branches {
    set best ""
    dict for {net_name counts} [dict get $tried $key] {
        dict for {count error} $counts {
            if {$best eq "" || abs($error) < abs([lindex $best 2])} {
                set best [list $net_name $count $error]
            }
        }
    }
    lassign $best net_name count error
    if {[dict get $tap_of $key] ne [list $net_name $count]} {
        remove_branch [dict get $made_of $key]
        dict set made_of $key [build_branch [dict get $name_of $key] [$block findNet $net_name] $count $iterms]
        dict set tap_of $key [list $net_name $count]
        incr rebuilt
    }
    flow_note [format "%s: tapped at %s, %d buffers, %+.1f ps from its aim" [lindex $key 0] $net_name $count $error]
}
flow_note "$rebuilt branches taken back to a better round"
global_connect
detailed_placement
estimate_parasitics -placement

# Slow the L2 input port buffer of each bit that misses hold. The crossing
# takes no other cell, so its port buffer is the one place for the delay.
set west_buffer_of [dict create]
foreach bit [crossing_bits] {
    lassign $bit index west west_buffers first
    dict set west_buffer_of [$first getName] [lindex $west_buffers 0]
}
set slowed 0
foreach step [lrange $crossing(hold_buffers) 1 end] {
    set late {}
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max $crossing(hold_margin) \
        -group_path_count 100000 -endpoint_path_count 1] {
        set name [[sta::sta_to_db_inst [[$end pin] instance]] getName]
        if {[dict exists $west_buffer_of $name]} { lappend late [dict get $west_buffer_of $name] }
    }
    if {$late eq {}} { break }
    foreach buffer $late {
        set position [lsearch $crossing(hold_buffers) [[$buffer getMaster] getName]]
        set next [lindex $crossing(hold_buffers) [expr {$position + 1}]]
        if {$next eq ""} { continue }
        $buffer setDoNotTouch 0
        $buffer swapMaster [$db findMaster $next]
        $buffer setDoNotTouch 1
        incr slowed
    }
    estimate_parasitics -placement
}
flow_note "$slowed steps to slower L2 input buffers for hold"

# Repair setup and hold at both corners behind the tree
repair_timing -setup -setup_margin $place(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement

# Give the slack beyond the grade's margin back as power
if {[info exists cts(recover_margin)]} {
    estimate_parasitics -placement
    repair_timing -recover_power 100 -setup_margin $cts(recover_margin)
    repair_timing -hold -hold_margin $cts(hold_margin)
    detailed_placement
}

# Repair hold on the scan paths, which only the shift mode times
flow_read_sdc [flow_input SDC_SHIFT]
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
estimate_parasitics -placement
set shift_figures {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend shift_figures "shift_hold_wns_fast_$name" [lindex [worst_and_total $name fast min] 0]
}
flow_read_sdc
estimate_parasitics -placement
check_placement

# Report how far the port registers, the crossing columns among them,
# stand from their clock's mean arrival at each corner
set port_registers [dict create]
foreach cell [concat [get_fanout -from [all_inputs] -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict set port_registers [$inst getName] 1
    }
}
set figures {}
foreach corner {slow fast} {
    set arrivals [register_arrivals $corner]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set mean [mean_arrival $arrivals $name]
        set worst 0.0
        set earliest ""
        set latest ""
        dict for {inst item} $arrivals {
            lassign $item item_clock time
            if {$item_clock ne $name || [[[$block findInst $inst] getMaster] isBlock]} { continue }
            if {$earliest eq "" || $time < $earliest} { set earliest $time }
            if {$latest eq "" || $time > $latest} { set latest $time }
            if {[dict exists $port_registers $inst]} {
                set worst [expr {max($worst, abs($time - $mean))}]
            }
        }
        lappend figures "latency_mean_${corner}_$name" [format %.1f $mean] \
            "latency_spread_${corner}_$name" [format %.1f [expr {$latest - $earliest}]] \
            "port_register_offset_${corner}_$name" [format %.1f $worst]
        if {$worst > $cts(port_window)} {
            puts [format "WARNING: cts: a port register of %s stands %.1f ps from the mean at %s" $name $worst $corner]
        }
    }
    lappend figures "macro_lead_$corner" \
        [format %.1f [expr {[mean_arrival $arrivals clk_core] - [mean_arrival $arrivals clk_core macros]}]]
}
flow_figures [concat $figures $shift_figures]
flow_save
