# Scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $place(port_buffer)]

proc driver_of {net} {
    foreach iterm [signal_iterms $net OUTPUT] {
        return $iterm
    }
    return "NULL"
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set next "NULL"
        foreach input [signal_iterms_of [$driver getInst] INPUT] {
            if {[[$input getMTerm] getName] in {CLK A}} { set next $input }
        }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc signal_iterms_of {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq $direction} { lappend found $iterm }
    }
    return $found
}

# Sort scan flops along a path that snakes east and west in bands of rows
proc snake_order {insts} {
    set band [dbu $::scan(snake_band)]
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set row [expr {[$box yCenter] / $band}]
        set x [expr {$row % 2 ? -[$box xCenter] : [$box xCenter]}]
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Group the scan flops by clock
set crossing_west [dict create]
set crossing_east [dict create]
foreach bit [crossing_bits] {
    lassign $bit index west west_buffers first second
    dict set crossing_west [$first getName] $index
    dict set crossing_east [$second getName] $index
}
set core_flops {}
set cfg_flops {}
set west_flops {}
set east_flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { continue }
    set name [$inst getName]
    set clock [clock_source [$inst findITerm CLK]]
    dict set clock_of $name $clock
    switch $clock {
        clk_core { lappend core_flops $inst }
        clk_cfg { lappend cfg_flops $inst }
        clk_l2 {
            if {[dict exists $crossing_west $name]} {
                lappend west_flops [list [dict get $crossing_west $name] $inst]
            } elseif {[dict exists $crossing_east $name]} {
                lappend east_flops [list [dict get $crossing_east $name] $inst]
            } else {
                error "scan_stitch: $name is on clk_l2 outside the crossing"
            }
        }
        default { error "scan_stitch: $name has no clock port behind it ($clock)" }
    }
}

# Mark the first stage of each synchronizer: a flop whose D comes straight
# from a flop of another clock
set first_stages [dict create]
dict for {name clock} $clock_of {
    set net [[$block findInst $name] findITerm D]
    set net [$net getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
        # Memory macros read out straight into flops at six lanes, and their
        # read clock pin is clk or rclk
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            set clock_pin "NULL"
            foreach pin {CLK clk rclk} {
                if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm $pin] }
            }
            if {$clock_pin eq "NULL"} { error "scan_stitch: [$inst getName] has no clock pin" }
            set source [clock_source $clock_pin]
            if {$source ne "" && $source ne $clock} {
                dict set first_stages $name 1
            }
            break
        }
        if {![is_buffer $inst]} { break }
        set net [[lindex [signal_iterms_of $inst INPUT] 0] getNet]
    }
}
flow_note "[dict size $first_stages] synchronizer first stages"

# Cut the core flops into chains of equal length along the snake
set chains {}
set core_order [snake_order $core_flops]
set count [llength $core_order]
for {set chain 0} {$chain < $scan(core_chains)} {incr chain} {
    set from [expr {$chain * $count / $scan(core_chains)}]
    set to [expr {($chain + 1) * $count / $scan(core_chains) - 1}]
    lappend chains [list clk_core [lrange $core_order $from $to]]
}
set west_order {}
foreach item [lsort -integer -index 0 $west_flops] { lappend west_order [lindex $item 1] }
set east_order {}
foreach item [lsort -integer -index 0 $east_flops] { lappend east_order [lindex $item 1] }
lappend chains [list clk_l2 $west_order] [list clk_l2 $east_order] [list clk_cfg [snake_order $cfg_flops]]
if {[llength $chains] != $scan(chains)} {
    error "scan_stitch: [llength $chains] chains for $scan(chains) scan ports"
}

# Move a synchronizer first stage off the end of its chain
set ordered_chains {}
foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] == 0} {
        error "scan_stitch: a chain on $clock is empty"
    }
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [dict exists $first_stages [[lindex $flops $last] getName]]} { incr last -1 }
    if {$last < 0} {
        error "scan_stitch: every flop of a chain on $clock is a synchronizer first stage"
    }
    set tail [lindex $flops $last]
    set flops [concat [lreplace $flops $last $last] [list $tail]]
    lappend ordered_chains [list $clock $flops]
}

proc new_buffer {name x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [dbu 1])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [dbu 1])}]
    return [list $x $y]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc remove_if_unused {inst} {
    foreach iterm [signal_iterms_of $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} { return }
    }
    odb::dbInst_destroy $inst
}

# Join each chain from scan_in through SI and QN to scan_out, with a
# buffer at each port. The RTL ties scan_out low, so that tie goes. A
# second buffer stands beside the last flop, whose QN may be a crossing net
# that repair must leave alone. The net between the two buffers is left
# free, so that repair buffers it where the last flop lies far from the
# port.
set released {}
foreach item $ordered_chains {
    foreach flop [lindex $item 1] {
        set qn [[$flop findITerm QN] getNet]
        foreach object [list $flop $qn] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend released $object
            }
        }
    }
}

set chain_file [open [file join $stage_dir scan_chains.txt] w]
puts $chain_file "# chain clock length, then chain position instance from scan_in to scan_out"
puts $chain_file "# every scan flop passes the bit on inverted at QN"
set chain 0
foreach item $ordered_chains {
    lassign $item clock flops
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no scan ports for chain $chain"
    }

    set in_net [$scan_in getNet]
    set loads [signal_iterms $in_net INPUT]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set first_net [output_net [[lindex $loads 0] getInst]]
    } elseif {[llength $loads] == 0} {
        set buffer [new_buffer "scan_in_buffer_$chain" {*}[port_location $scan_in]]
        [$buffer findITerm A] connect $in_net
        set first_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm Y] connect $first_net
    } else {
        error "scan_stitch: scan_in\[$chain\] already drives logic"
    }

    set previous $first_net
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [pin_net $flop QN]
    }

    set out_net [$scan_out getNet]
    set driver [driver_of $out_net]
    set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$driver_inst ne "NULL" && [is_buffer $driver_inst]} {
        set input [lindex [signal_iterms_of $driver_inst INPUT] 0]
        set tie [driver_of [$input getNet]]
        if {$tie eq "NULL" || [llength [signal_iterms_of [$tie getInst] INPUT]] > 0} {
            error "scan_stitch: scan_out\[$chain\] is driven by logic"
        }
        $input disconnect
        remove_if_unused [$tie getInst]
        $driver_inst setLocation {*}[port_location $scan_out]
        $driver_inst setPlacementStatus PLACED
        set box [[lindex $flops end] getBBox]
        set tail [new_buffer "scan_out_tail_buffer_$chain" [$box xMin] [$box yMin]]
        [$tail findITerm A] connect $previous
        set tail_net [odb::dbNet_create $block "scan_out_tail_$chain"]
        [$tail findITerm Y] connect $tail_net
        $input connect $tail_net
    } else {
        if {$driver_inst ne "NULL"} {
            if {[llength [signal_iterms_of $driver_inst INPUT]] > 0} {
                error "scan_stitch: scan_out\[$chain\] is driven by logic"
            }
            $driver disconnect
            remove_if_unused $driver_inst
        }
        set box [[lindex $flops end] getBBox]
        set tail [new_buffer "scan_out_tail_buffer_$chain" [$box xMin] [$box yMin]]
        [$tail findITerm A] connect $previous
        set tail_net [odb::dbNet_create $block "scan_out_tail_$chain"]
        [$tail findITerm Y] connect $tail_net
        set buffer [new_buffer "scan_out_buffer_$chain" {*}[port_location $scan_out]]
        [$buffer findITerm A] connect $tail_net
        [$buffer findITerm Y] connect $out_net
    }

    puts $chain_file "chain $chain $clock [llength $flops]"
    set position 0
    foreach flop $flops {
        puts $chain_file "$chain $position [$flop getName]"
        incr position
    }
    flow_note "chain $chain on $clock: [llength $flops] flops"
    incr chain
}
close $chain_file
foreach object $released {
    $object setDoNotTouch 1
}
global_connect
set scan_chain_count $chain
