# Clock trees

source [file join [file dirname [info script]] settings.tcl]
flow_start cts
flow_open place 0 placement

set block [ord::get_db_block]
set db [ord::get_db]

# Clock arrival at each register clock pin, in ps, from the paths into its D
proc register_arrivals {corner} {
    set arrivals [dict create]
    foreach end [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set pin [$end pin]
        set inst [$pin instance]
        if {$inst eq "NULL"} { continue }
        set odb_inst [sta::sta_to_db_inst $inst]
        if {$odb_inst eq "NULL"} { continue }
        set master_name [[$odb_inst getMaster] getName]
        set gate 0
        foreach pattern $::cts(clock_gates) {
            if {[string match $pattern $master_name]} { set gate 1 }
        }
        if {$gate} { continue }
        set clock [$end target_clk]
        if {$clock eq "NULL" || $clock eq ""} { continue }
        # Paths bounded with their clock latency ignored show none, so such
        # ends are passed over and the latest arrival of a register is kept.
        set time [expr {[$end target_clk_delay] * 1e12}]
        if {$time <= 0} { continue }
        set name [$odb_inst getName]
        if {[dict exists $arrivals $name] && [lindex [dict get $arrivals $name] 1] > $time} { continue }
        dict set arrivals $name [list [get_name $clock] $time]
    }
    return $arrivals
}

# Mean over the registers of a clock, or over its macros
proc mean_arrival {arrivals clock {of registers}} {
    set sum 0.0
    set count 0
    dict for {name item} $arrivals {
        lassign $item item_clock time
        if {$item_clock ne $clock} { continue }
        set is_macro [[[[ord::get_db_block] findInst $name] getMaster] isBlock]
        if {$is_macro != ($of eq "macros")} { continue }
        set sum [expr {$sum + $time}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Take the macros' clock pins off the tree, to hang them on a branch of their own
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [string match *clk [$mterm getName]]} {
            lappend macro_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
flow_note "[llength $macro_pins] macro clock pins taken off the tree"

# Build the register trees on deliberate clock wires
set_wire_rc -clock -layer $cts(wire_layer)
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -sink_clustering_enable
set clock_tree_built 1
flow_read_sdc
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# Drop the early macro clock that the constraints give before the tree
unset_clock_latency [lmap item $macro_pins {
    get_pins "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"
}]

# Hang each source's macros on a buffer of their own, beside the source's
# driver, and let the tree builder spread that branch
set groups [dict create]
foreach item $macro_pins {
    lassign $item iterm net
    dict lappend groups [$net getName] $iterm
}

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

set branch 0
set branch_nets {}
dict for {source_name iterms} $groups {
    set source [$block findNet $source_name]
    set buffer [odb::dbInst_create $block [$db findMaster $cts(macro_buffer)] "macro_clock_root_$branch"]
    $buffer setLocation {*}[driver_location $source]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_$branch"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend branch_nets $net $buffer $source [[lindex $iterms 0] getInst]
    incr branch
}
global_connect
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(macro_buffer) \
    -clk_nets [lmap {net buffer source macro} $branch_nets {$net getName}]
flow_read_sdc
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# Move each branch up or down its source's tree until the macros lead by
# the set amount
foreach {net buffer source macro} $branch_nets {
    set arrivals [register_arrivals slow]
    if {![dict exists $arrivals [$macro getName]]} {
        error "cts: [$macro getName] has no timed inputs"
    }
    set clock [lindex [dict get $arrivals [$macro getName]] 0]
    set target [expr {[mean_arrival $arrivals $clock] - $cts(macro_lead)}]
    set input [$buffer findITerm A]
    set candidates [list $source]
    set tap $source
    while 1 {
        set next "NULL"
        foreach load [signal_iterms $tap INPUT] {
            set inst [$load getInst]
            if {[is_buffer $inst] && [$inst getName] ne [$buffer getName]} {
                set next [output_net $inst]
                break
            }
        }
        if {$next eq "NULL"} { break }
        lappend candidates $next
        set tap $next
    }
    set best ""
    foreach candidate $candidates {
        $input disconnect
        $input connect $candidate
        $buffer setLocation {*}[driver_location $candidate]
        estimate_parasitics -placement
        set arrival [mean_arrival [register_arrivals slow] $clock macros]
        set error [expr {abs($arrival - $target)}]
        flow_note [format "macro branch on %s: macros at %.1f ps, aim %.1f ps" [$candidate getName] $arrival $target]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $candidate $arrival]
        }
    }
    # Where even the root is too late for the macros, tap the root and
    # delay the register tree behind it instead, one buffer at a time. The
    # lead is set at the fast corner, where the macros' hold binds.
    set tap [lindex $best 1]
    if {[lindex $best 2] > $target + 10} {
        set tap $source
    }
    $input disconnect
    $input connect $tap
    $buffer setLocation {*}[driver_location $tap]
    set register_root "NULL"
    foreach load [signal_iterms $source INPUT] {
        if {[$load getInst] ne $buffer} { set register_root $load }
    }
    set added 0
    while {$tap eq $source && $register_root ne "NULL"} {
        estimate_parasitics -placement
        set arrivals [register_arrivals fast]
        set lead [expr {[mean_arrival $arrivals $clock] - [mean_arrival $arrivals $clock macros]}]
        flow_note [format "register tree of %s behind %d delay buffers, macros %.1f ps ahead" $clock $added $lead]
        if {$lead >= $cts(macro_lead) - 10 || $added >= 8} { break }
        set box [[$register_root getInst] getBBox]
        insert_buffer -buffer_cell $cts(delay_buffer) -load_pins [sta::db_to_sta_pin $register_root] \
            -buffer_name "clock_delay_$added" -net_name "clock_delay_$added" \
            -location [list [um [$box xMin]] [um [$box yMin]]]
        set last [[lindex [signal_iterms [$register_root getNet] OUTPUT] 0] getInst]
        incr added
    }

    # Size the last delay buffer for the lead nearest the aim. A whole
    # buffer adds about 15 ps at FF, which can leave the lead near either
    # end of its window.
    if {$added > 0} {
        set best ""
        foreach master_name $cts(delay_sizes) {
            $last swapMaster [$db findMaster $master_name]
            estimate_parasitics -placement
            set arrivals [register_arrivals fast]
            set lead [expr {[mean_arrival $arrivals $clock] - [mean_arrival $arrivals $clock macros]}]
            flow_note [format "last delay buffer %s, macros %.1f ps ahead" $master_name $lead]
            set error [expr {abs($lead - $cts(macro_lead))}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $master_name]
            }
        }
        $last swapMaster [$db findMaster [lindex $best 1]]
    }
    flow_note "macro branch tapped at [$tap getName]"
}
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
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max $cts(hold_margin) \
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
