# Functional ECO on the released routed database

source [file join [file dirname [info script]] settings.tcl]
flow_start eco
set ::clock_tree_built 1
read_db [flow_input ECO_START]
flow_read_libraries
flow_set_rc
flow_read_sdc
set_thread_count $route(threads)
flow_read_spef [flow_input ECO_START_SPEF]

set block [ord::get_db_block]
set db [ord::get_db]
source [flow_input ECO_CONES]
set prefix [flow_input ECO_PREFIX]

# A new cell whose output spans this many um gets a stronger drive
set eco(long_net) 40

# Note the start's timing
proc worst {delay corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return "none" }
    return [format %.1f $worst]
}
set start_setup [worst max slow]
set start_hold [worst min fast]
flow_note "start: worst setup $start_setup ps at SS, worst hold $start_hold ps at FF"

# Keep the routing settings of the released flow
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
hold_crossing_nets
global_route -start_incremental

# Map the patched synthesis's nets to nets of the database
set net_of [dict create]
set touched [dict create]
proc eco_net {synth_name} {
    global net_of block prefix touched
    if {![dict exists $net_of $synth_name]} {
        set net [odb::dbNet_create $block "${prefix}_net$synth_name"]
        dict set net_of $synth_name $net
    }
    set net [dict get $net_of $synth_name]
    dict set touched [$net getName] $net
    return $net
}

proc existing_net {kind args} {
    global block touched
    switch $kind {
        pin {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[string map {. _ $ _ [ _ ] _} $name]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
            set net [$bterm getNet]

            # Read an input port behind its port buffer, where it has one
            set loads [signal_iterms $net INPUT]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [output_net [[lindex $loads 0] getInst]]
            }
        }
        default { error "eco: reference $kind $args is not handled" }
    }
    dict set touched [$net getName] $net
    return $net
}

proc reference_net {reference} {
    set kind [lindex $reference 0]
    if {$kind eq "new"} {
        return [eco_net [lindex $reference 1]]
    }
    return [existing_net {*}$reference]
}

# Trace a clock pin to its port through buffers and inverters alone
proc plain_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal]} { set input $candidate }
        }
        set net [$input getNet]
    }
    return ""
}

# Create the new registers as scan flops under their synthesized names
set new_insts {}
set new_registers {}
foreach register $eco_new_registers {
    lassign $register name master connections outputs
    if {![regexp {^(DFF[HL]Q[N]?x\d+)_ASAP7_75t_([RL])$} $master -> kind flavour]} {
        error "eco: $name is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster "[dict get $scan(swap) $kind]_ASAP7_75t_$flavour"]
    set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
    lappend new_registers [list $inst $connections $name]
    foreach output $outputs {
        lassign $output pin synth_name
        [$inst findITerm $pin] connect [eco_net $synth_name]
    }
}

# Copy the cone cells
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$name"]
    if {$inst eq "NULL"} { error "eco: could not create $name ($master)" }
    lappend new_insts $inst
    foreach connection $connections {
        set pin [lindex $connection 0]
        if {[lindex $connection 1] eq "output"} {
            [$inst findITerm $pin] connect [eco_net [lindex $connection 2]]
        } else {
            [$inst findITerm $pin] connect [reference_net [lrange $connection 1 end]]
        }
    }
}

# Move the changed registers' inputs to their new cones
set old_nets {}
foreach point $eco_changed_points {
    lassign $point name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name in the database" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net [lrange $point 2 end]]
    if {$old ne "NULL"} {
        lappend old_nets $old
        dict set touched [$old getName] $old
    }
}

# Connect the new registers' data inputs
foreach item $new_registers {
    lassign $item inst connections
    foreach connection $connections {
        set pin [lindex $connection 0]
        if {$pin eq "CLK"} { continue }
        [$inst findITerm $pin] connect [reference_net [lrange $connection 1 end]]
    }
}

# Sweep the gates that nothing reads any more
set removed [dict create]
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getBTerms]]} { continue }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads} { continue }
    if {$driver ne "" && ([[$driver getMaster] isSequential] || [[$driver getMaster] isBlock])} { continue }
    if {$driver ne ""} {
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs }
        }
        if {$outputs} { continue }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                dict set touched [$input getName] $input
                lappend queue [$input getName]
            }
        }
        dict set removed [$driver getName] [[$driver getMaster] getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
flow_note "[llength $new_insts] cells added, [dict size $removed] swept"
dict for {name master} $removed {
    flow_note "swept $name $master"
}

# Place each new cell at the middle of the cells that it connects to
proc connected_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} { continue }
        if {[llength [$net getITerms]] > 40} { continue }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} { continue }
            lassign [dict get $placed [$neighbour getName]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    if {![llength $xs]} { return "" }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} { continue }
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [$box xCenter] [$box yCenter]]
}
set waiting $new_insts
for {set pass 0} {$pass < 4 && [llength $waiting]} {incr pass} {
    set next {}
    foreach inst $waiting {
        set centre [connected_centre $inst $placed]
        if {$centre eq ""} {
            lappend next $inst
            continue
        }
        dict set placed [$inst getName] $centre
    }
    set waiting $next
}
if {[llength $waiting]} {
    error "eco: no connected cell places [[lindex $waiting 0] getName]"
}

# Keep each synchronizer's stages together at the cell that drives its first
# stage, so that only the synchronized output travels to the far side
foreach item $new_registers {
    lassign $item inst connections plain_name
    if {![regexp {^(.*g_stage\[)(\d+)(\].*)$} $plain_name -> head stage tail]} { continue }
    set first [$block findInst [string map {[ \\[ ] \\]} "${head}0$tail"]]
    set driver ""
    foreach iterm [[[$first findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![dict exists $placed [$driver getName]]} { error "eco: no placed driver for [$inst getName]" }
    dict set placed [$inst getName] [dict get $placed [$driver getName]]
}

# Give a new cell whose output net will be long the strongest drive of its kind
proc net_span {net placed} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $placed $name]} { continue }
        lassign [dict get $placed $name] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
foreach inst $new_insts {
    set output [output_iterm $inst]
    if {$output eq "NULL"} { continue }
    set span [net_span [$output getNet] $placed]
    if {$span < [dbu $eco(long_net)]} { continue }
    if {![regexp {^(.*x)(\d+)(_ASAP7_75t_[RL])$} [[$inst getMaster] getName] -> head drive tail]} { continue }
    foreach stronger {4 3 2} {
        set master [$db findMaster "$head$stronger$tail"]
        if {$master ne "NULL" && $stronger > $drive} {
            $inst swapMaster $master
            flow_note "[$inst getName] drives [format %.0f [um $span]] um, so it takes [$master getName]"
            break
        }
    }
}

foreach inst $new_insts {
    lassign [dict get $placed [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
set status_of [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} { continue }
    dict set status_of [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status_of [$inst getName]]} {
        $inst setPlacementStatus [dict get $status_of [$inst getName]]
    }
}
check_placement

# Hang the new registers on a clock leaf of their own domain, and their scan
# enable on a neighbour's, beside the nearest plain flop of that clock that
# passes its chain on to another flop
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
        lappend scan_flops $inst
    }
}
# A flop whose output feeds the next scan input directly, and not a port
proc passes_chain_on {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    }
    return 0
}
set neighbour_of [dict create]
foreach item $new_registers {
    lassign $item inst connections
    set port ""
    foreach connection $connections {
        if {[lindex $connection 0] eq "CLK"} {
            if {[lindex $connection 1] ne "port"} { error "eco: [$inst getName] has no clock port" }
            set port [lindex $connection 2]
        }
    }
    set box [$inst getBBox]
    set keyed {}
    foreach flop $scan_flops {
        set other [$flop getBBox]
        lappend keyed [list [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}] $flop]
    }
    set neighbour ""
    foreach pair [lsort -integer -index 0 $keyed] {
        set flop [lindex $pair 1]
        if {[plain_clock_port [$flop findITerm CLK]] eq $port && [passes_chain_on $flop]} {
            set neighbour $flop
            break
        }
    }
    if {$neighbour eq ""} { error "eco: no flop on $port for [$inst getName]" }
    dict set neighbour_of [$inst getName] $neighbour
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    flow_note "[$inst getName] on the $port leaf [[$neighbour findITerm CLK] getNet] beside [$neighbour getName]"
}

# Insert the new registers into the neighbours' chains, each after its
# neighbour, a synchronizer's stages in order
set chain_lines {}
set file [open [flow_input ECO_SCAN_CHAINS] r]
set chain_lines [split [string trimright [read $file] "\n"] "\n"]
close $file
foreach item $new_registers {
    lassign $item inst connections plain_name
    set name [$inst getName]
    set previous [dict get $neighbour_of $name]
    if {[regexp {g_stage\[(\d+)\]} $plain_name -> stage] && $stage > 0} {
        set earlier [string map [list "g_stage\[$stage\]" "g_stage\[[expr {$stage - 1}]\]"] $plain_name]
        set previous [$block findInst [string map {[ \\[ ] \\]} $earlier]]
    }
    set chain_net [[$previous findITerm QN] getNet]
    set next ""
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
    }
    [$inst findITerm SI] connect $chain_net
    if {$next ne ""} {
        $next disconnect
        $next connect [[$inst findITerm QN] getNet]
    } else {
        error "eco: [$previous getName] passes its chain on through no SI pin"
    }
    dict set touched [$chain_net getName] $chain_net

    # Insert the name into the chain listing
    set listed [$previous getName]
    set updated {}
    set found 0
    foreach line $chain_lines {
        lappend updated $line
        if {[llength [split $line " "]] == 3 && [lindex [split $line " "] 2] eq $listed} {
            lappend updated "[lindex [split $line " "] 0] x $name"
            set found 1
        }
    }
    if {!$found} { error "eco: [$previous getName] is not in the chain listing" }
    set chain_lines $updated
    flow_note "$name joins the chain after [$previous getName]"
}

# Renumber the chain listing
set file [open [file join $stage_dir scan_chains.txt] w]
set lengths [dict create]
foreach line $chain_lines {
    set words [split $line " "]
    if {[lindex $words 0] ne "chain" && [llength $words] == 3 && ![string match "#*" $line]} {
        dict incr lengths [lindex $words 0]
    }
}
set position [dict create]
foreach line $chain_lines {
    set words [split $line " "]
    if {[lindex $words 0] eq "chain"} {
        puts $file "chain [lindex $words 1] [lindex $words 2] [dict get $lengths [lindex $words 1]]"
    } elseif {[string match "#*" $line] || [llength $words] != 3} {
        puts $file $line
    } else {
        set chain [lindex $words 0]
        if {![dict exists $position $chain]} { dict set position $chain 0 }
        puts $file "$chain [dict get $position $chain] [lindex $words 2]"
        dict incr position $chain
    }
}
close $file

# Route the nets whose pins changed
set rerouted 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} { continue }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
flow_note "$rerouted nets routed again"
global_route -end_incremental

# Hold the wiring of every other net as fixed, so that the router routes the
# changed nets alone and moves no neighbour to make way. Where a changed net
# still meets a held one, the held nets that the router names in a violation,
# and those of the cells within eco(free_margin) um of it, are freed and the
# route runs again. The margin doubles each round, for at most
# eco(free_rounds) rounds. The held nets then take their wire type back.
set eco(free_rounds) 4
set eco(free_margin) 1.0
set held [dict create]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    dict set held [$net getName] [list $net [$net getWireType]]
    $net setWireType FIXED
}
flow_note "[dict size $held] nets held as fixed"

# The nets and boxes (in database units) of the router's violations
proc read_violations {report} {
    set names [dict create]
    set boxes {}
    if {![file exists $report]} { return [list {} {}] }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[string match "net:*" $source]} { dict set names [string range $source 4 end] 1 }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
                [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
        }
    }
    close $file
    return [list [dict keys $names] $boxes]
}

set drc_report [file join $stage_dir drc.rpt]
set freed 0
set units [$block getDbUnitsPerMicron]
for {set round 1} {1} {incr round} {
    detailed_route -output_drc $drc_report -verbose 1
    lassign [read_violations $drc_report] names boxes
    if {[llength $boxes] == 0 || $round > $eco(free_rounds)} { break }
    set margin [expr {round($eco(free_margin) * $units * (1 << ($round - 1)))}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach marker $boxes {
            lassign $marker x0 y0 x1 y1
            if {[$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin &&
                [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL"} { lappend names [$net getName] }
                }
                break
            }
        }
    }
    set free 0
    foreach name [lsort -unique $names] {
        if {![dict exists $held $name]} { continue }
        set net [lindex [dict get $held $name] 0]
        if {[$net getWireType] eq "FIXED"} {
            $net setWireType ROUTED
            incr free
        }
    }
    incr freed $free
    flow_note "round $round: [llength $boxes] violations, $free held nets beside them freed"
}
set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
}
dict for {name entry} $held {
    lassign $entry net type
    $net setWireType $type
}
flow_note "$freed held nets freed for the router"

# Count what the router and the antenna check left
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
flow_note "$violations router DRC violations, $antennas antenna violations"

# Write the figures and the database
set file [open [file join $stage_dir eco_cells.txt] w]
puts $file "# cells that the ECO adds and sweeps, written by flow/functional_eco.tcl"
foreach inst $new_insts {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
dict for {name master} $removed {
    puts $file "swept $name $master"
}
close $file
flow_extract [file join $stage_dir $design.spef]
flow_note "end: worst setup [worst max slow] ps at SS, worst hold [worst min fast] ps at FF"
flow_figures [list eco_cells_added [llength $new_insts] eco_cells_swept [dict size $removed] eco_nets_rerouted $rerouted eco_nets_freed $freed \
    router_drc_violations $violations antenna_violations $antennas]
flow_save
