# Floorplan and scan check

foreach name {FLOORPLAN_DEF PLACED_DEF SETTINGS PLATFORM_TCL} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_floorplan: $name is not set or its file is missing"
        exit 1
    }
}
source $::env(SETTINGS)
source $::env(PLATFORM_TCL)

set passed 0
set failed 0
proc result {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# Read the cell sizes from the LEF files
set sizes [dict create]
set block_masters [dict create]
set row_height ""
foreach lef [concat $::platform(SC_LEF) $::platform(MACRO_LEF)] {
    set file [open $lef]
    set master ""
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { set master $name }
        if {[regexp {^SITE\s+(\S+)} $line -> name]} { set master "site $name" }
        if {$master eq "site $::platform(SITE)" && [regexp {^\s*SIZE\s+\S+\s+BY\s+(\S+)} $line -> height]} {
            set row_height $height
        }
        if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set sizes $master [expr {$width * $height}]
        }
        if {$master ne "" && [regexp {^\s*CLASS\s+BLOCK} $line]} { dict set block_masters $master 1 }
    }
    close $file
}

# Utilization at the floorplan, from its DEF: synthesized cells and macros over the rows
set file [open $::env(FLOORPLAN_DEF)]
set units 1000
set section ""
set cell_area 0.0
set macro_area 0.0
set unknown {}
set rows_box {}
while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { continue }
    if {[regexp {^COMPONENTS} $line]} { set section components; continue }
    if {[regexp {^END COMPONENTS} $line]} { set section ""; continue }
    if {[regexp {^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line \
            -> x y count_x count_y step_x step_y]} {
        set x1 [expr {$x + $count_x * $step_x}]
        set y1 [expr {$y + $count_y * max($step_y, round($row_height * $units))}]
        if {$rows_box eq {}} {
            set rows_box [list $x $y $x1 $y1]
        } else {
            lassign $rows_box a b c d
            set rows_box [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
        }
        continue
    }
    if {$section eq "components" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        if {![dict exists $sizes $master]} {
            lappend unknown $master
        } elseif {[dict exists $block_masters $master]} {
            set macro_area [expr {$macro_area + [dict get $sizes $master]}]
        } else {
            set cell_area [expr {$cell_area + [dict get $sizes $master]}]
        }
    }
}
close $file
if {$rows_box eq {} || $unknown ne {}} {
    result utilization 0 "the floorplan DEF has no rows or cells without a LEF size ([lrange [lsort -unique $unknown] 0 4])"
} else {
    lassign $rows_box x0 y0 x1 y1
    set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set target [expr {100.0 * $floorplan(utilization)}]
    result utilization [expr {abs($utilization - $target) <= 1.0}] \
        [format "%.2f%% at the floorplan, target %.0f%% within 1" $utilization $target]
    result square_core [expr {($x1 - $x0) == ($y1 - $y0)}] [format "core %.3f by %.3f um" \
        [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
}

# Read the placed design
foreach lef [concat $::platform(TECH_LEF) $::platform(SC_LEF) $::platform(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Macro keep-outs, orientation and channels
set macro_list {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_list $inst }
}
set halo_need [expr {round($macros(halo) * $dbu)}]
set missing_halo {}
set keep_out_boxes {}
foreach inst $macro_list {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    if {$halo eq "NULL" || [$halo xMin] < $halo_need || [$halo yMin] < $halo_need ||
        [$halo xMax] < $halo_need || [$halo yMax] < $halo_need} {
        lappend missing_halo [$inst getName]
    }
    lappend keep_out_boxes [list [expr {[$box xMin] - $halo_need}] [expr {[$box yMin] - $halo_need}] \
        [expr {[$box xMax] + $halo_need}] [expr {[$box yMax] + $halo_need}] [$inst getName]]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    foreach keep $keep_out_boxes {
        lassign $keep kx0 ky0 kx1 ky1 macro
        if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
            incr intruders
            set example "[$inst getName] in the keep-out of $macro"
        }
    }
}
result macro_keep_outs [expr {[llength $macro_list] == 15 && $missing_halo eq {} && $intruders == 0}] \
    "[llength $macro_list] macros, [llength $missing_halo] without a [format %.1f $macros(halo)] um halo, $intruders cells inside keep-outs $example"

set wrong {}
foreach inst $macro_list {
    set master_name [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set allowed [expr {$master_name eq $macros(bank) ? $macros(bank_orient) : $macros(record_orient)}]
    if {$orient ni $allowed} {
        lappend wrong "[$inst getName] $orient"
        continue
    }
    # The M4 pins stand on the west edge in R0, on the east edge mirrored
    set box [$inst getBBox]
    set need [expr {round(($master_name eq $macros(bank) ? $macros(bank_channel) / 2 : $macros(record_channel)) * $dbu)}]
    if {$orient in {R0 MX}} {
        set front [list [expr {[$box xMin] - $need}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $need}] [$box yMax]]
    }
    lassign $front fx0 fy0 fx1 fy1
    if {$fx0 < [$die xMin] || $fx1 > [$die xMax]} {
        lappend wrong "[$inst getName] faces the die edge"
    }
    foreach other $macro_list {
        if {$other eq $inst} { continue }
        set o [$other getBBox]
        if {[$o xMin] < $fx1 && [$o xMax] > $fx0 && [$o yMin] < $fy1 && [$o yMax] > $fy0} {
            lappend wrong "[$inst getName] faces [$other getName] without a channel"
        }
    }
}
result macro_orientation [expr {$wrong eq {}}] \
    "[expr {$wrong eq {} ? "every pin edge faces a channel" : [lrange $wrong 0 4]}]"

# Bank rows: two pairs in the north row and in the south row, one pair in
# the record row, and each channel of the two upper rows over a bank of the
# other
set bank_rows [dict create]
foreach inst $macro_list {
    if {[[$inst getMaster] getName] ne $macros(bank)} { continue }
    set box [$inst getBBox]
    dict lappend bank_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set heights [lsort -integer -decreasing [dict keys $bank_rows]]
set row_counts [lmap y $heights {llength [dict get $bank_rows $y]}]
set offset_faults {}
if {$row_counts eq {4 4 2}} {
    lassign $heights north south
    foreach {row other} [list $north $south $south $north] {
        set spans [lsort -integer -index 0 [dict get $bank_rows $row]]
        foreach {first second} $spans {
            set channel [list [lindex $first 1] [lindex $second 0]]
            set covered 0
            foreach span [dict get $bank_rows $other] {
                if {[lindex $span 0] <= [lindex $channel 0] && [lindex $span 1] >= [lindex $channel 1]} { set covered 1 }
            }
            if {!$covered} {
                lappend offset_faults [format "channel at %.2f um over no bank" [um [lindex $channel 0]]]
            }
        }
    }
}
result bank_rows [expr {$row_counts eq {4 4 2} && $offset_faults eq {}}] \
    "banks in rows of $row_counts from the north, [llength $offset_faults] channels over no bank of the other row [lrange $offset_faults 0 2]"

# Pin sides
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [expr {[$die dx] / 10}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set side [side_of $bterm]
    set box [$bterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    switch -glob $name {
        l2_w_* { set ok [expr {$side eq "west"}] }
        l2_e_* { set ok [expr {$side eq "east"}] }
        pix_in_* { set ok [expr {$side eq "south" && $x < $middle_x}] }
        pix_out_* { set ok [expr {$side eq "south" && $x > $middle_x}] }
        clk_core - rst_core_n { set ok [expr {$side eq "south" && abs($x - $middle_x) < $reach}] }
        clk_l2 { set ok [expr {$side eq "west" && abs($y - $middle_y) < $reach}] }
        cfg_* - clk_cfg - rst_cfg_n - scan_* - test_mode { set ok [expr {$side eq "north"}] }
        default { set ok 0 }
    }
    if {!$ok} { lappend misplaced "$name ($side)" }
}
result pin_sides [expr {$misplaced eq {}}] \
    "[llength [$block getBTerms]] ports, [llength $misplaced] off their side [lrange $misplaced 0 4]"

# L2 pins: bit i of both sides at one height, bits in order on the crossing layer
set column {}
set faults {}
foreach field {data ctrl} width {512 64} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set west [$block findBTerm "l2_w_${field}\[$bit\]"]
        set east [$block findBTerm "l2_e_${field}\[$bit\]"]
        if {$west eq "NULL" || $east eq "NULL"} {
            lappend faults "no l2 $field bit $bit"
            continue
        }
        set west_y [[$west getBBox] yCenter]
        if {$west_y != [[$east getBBox] yCenter]} { lappend faults "$field\[$bit\] at two heights" }
        foreach bterm [list $west $east] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $pins(crossing_layer)} {
                        lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        lappend column $west_y
    }
}
set ordered [expr {$column eq [lsort -integer -increasing -unique $column]}]
result l2_pins [expr {$faults eq {} && $ordered && [llength $column] == 576}] \
    "[llength $column] bits, [expr {$ordered ? "in bit order" : "out of bit order"}], [llength $faults] faults [lrange $faults 0 4]"

# Connectivity procedures for the crossing columns and the chains
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return "NULL"
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [lindex [drivers $net] 0]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [input_iterm $inst] }
        if {$next eq "NULL" || (![is_buffer $inst] && [$inst findITerm GCLK] eq "NULL")} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Crossing columns: each stage-1 flop at the west edge and each stage-2 flop
# at the east edge, one bit a row in bit order
set rows_west {}
set rows_east {}
set strip [expr {round(10.0 * $dbu)}]
set column_faults {}
foreach field {data ctrl} width {512 64} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set net [[$block findBTerm "l2_w_${field}\[$bit\]"] getNet]
        set first ""
        for {set hop 0} {$hop < 4 && $first eq ""} {incr hop} {
            set next ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} { set first $inst }
                if {[is_buffer $inst]} { set next [[output_iterm $inst] getNet] }
            }
            if {$first eq ""} {
                if {$next eq ""} { break }
                set net $next
            }
        }
        set east_net [[$block findBTerm "l2_e_${field}\[$bit\]"] getNet]
        set second ""
        for {set hop 0} {$hop < 4 && $second eq ""} {incr hop} {
            set driver [lindex [drivers $east_net] 0]
            if {$driver eq ""} { break }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} { set second $inst } else { set east_net [[input_iterm $inst] getNet] }
        }
        if {$first eq "" || $second eq ""} {
            lappend column_faults "l2 $field\[$bit\] has no flop found at a port"
            continue
        }
        if {[[$first getBBox] xMin] - [$die xMin] > $strip} { lappend column_faults "[$first getName] off the west edge" }
        if {[$die xMax] - [[$second getBBox] xMax] > $strip} { lappend column_faults "[$second getName] off the east edge" }
        lappend rows_west [[$first getBBox] yMin]
        lappend rows_east [[$second getBBox] yMin]
    }
}
set in_order [expr {$rows_west eq [lsort -integer -unique $rows_west] && $rows_west eq $rows_east}]
result crossing_columns [expr {$column_faults eq {} && $in_order}] \
    "[llength $rows_west] bits, [expr {$in_order ? "one row a bit in bit order" : "rows out of order"}], [llength $column_faults] faults [lrange $column_faults 0 2]"

# Scan chains: trace each from scan_in through SI and QN to scan_out
proc next_scan_pins {net} {
    set pins {}
    set ports {}
    set queue [list $net]
    set seen [dict create]
    while {$queue ne {}} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend pins $inst
            } elseif {[is_buffer $inst]} {
                lappend queue [[output_iterm $inst] getNet]
            }
        }
    }
    return [list $pins $ports]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential]} { dict set scan_flops [$inst getName] 0 }
}
set expected_clock {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    if {$chain < $scan(core_chains)} {
        lappend expected_clock clk_core
    } elseif {$chain == $scan(cfg_chain)} {
        lappend expected_clock clk_cfg
    } else {
        lappend expected_clock clk_l2
    }
}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    lassign [next_scan_pins [$scan_in getNet]] next ports
    set length 0
    set clocks {}
    set last ""
    while {[llength $next] == 1} {
        set flop [lindex $next 0]
        if {[dict get $scan_flops [$flop getName]]} {
            lappend chain_faults "[$flop getName] stands in two chains"
            break
        }
        dict set scan_flops [$flop getName] 1
        incr length
        set clock [clock_port [$flop findITerm CLK]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set last $flop
        lassign [next_scan_pins [[$flop findITerm QN] getNet]] next ports
    }
    if {"scan_out\[$chain\]" ni $ports || [llength $next] > 0} {
        lappend chain_faults "chain $chain ends at {$ports} after $length flops"
    }
    if {$clocks ne [list [lindex $expected_clock $chain]]} {
        lappend chain_faults "chain $chain on {$clocks}"
    }
    if {$last ne ""} {
        set driver [lindex [drivers [[$last findITerm D] getNet]] 0]
        while {$driver ne "" && [is_buffer [$driver getInst]]} {
            set driver [lindex [drivers [[input_iterm [$driver getInst]] getNet]] 0]
        }
        if {$driver ne "" && [[[$driver getInst] getMaster] isSequential] &&
                [clock_port [[$driver getInst] findITerm CLK]] ne [clock_port [$last findITerm CLK]]} {
            lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
result scan_chains [expr {$chain_faults eq {} && $unchained == 0}] \
    "[llength $lengths] chains of $lengths flops, $unchained scan flops outside them, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

# Routing layers from the flow settings
proc layer_number {name} {
    if {[regexp {^M(\d+)$} $name -> number]} { return $number }
    return -1
}
set layer_faults {}
foreach {what range} [list signal $route(signal_layers) clock $route(clock_layers)] {
    lassign [split $range -] low high
    if {[layer_number $low] < 1 || [layer_number $high] > 7 || [layer_number $low] > [layer_number $high]} {
        lappend layer_faults "$what layers $range"
    }
}
foreach {what layer} [list crossing $route(crossing_layer) "crossing pins" $pins(crossing_layer)] {
    if {$layer ne "M6"} { lappend layer_faults "$what on $layer" }
}
result routing_layers [expr {$layer_faults eq {}}] \
    "signals $route(signal_layers), clocks $route(clock_layers), crossing $route(crossing_layer) [join $layer_faults {, }]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
