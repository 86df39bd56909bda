# Gourdon-MLAA layout settings

set design gourdon_mlaa

# floorplan
set floorplan(utilization) 0.62
set floorplan(core_margin) 1.08

# macros
set macros(bank) fakeram7_64x256
set macros(record) fakeram_256x64
set macros(run_table) fakeregfile_64x64
set macros(halo) 2.0
# 16 um is the widest channel that still lies over a bank of the other row
set macros(bank_channel) 16.0
set macros(record_channel) 8.0
set macros(bank_row_gap) 2.0
set macros(bank_to_record) 10.8
set macros(bank_orient) {R0 MY}
set macros(record_orient) {R0}

# pins and the L2 crossing
set pins(crossing_layer) M6
set pins(hor_layer) M4
set pins(ver_layer) M5
set pins(min_tracks) 2
set pins(north_pitch) 0.96
set pins(crossing_gap_rows) 4
set crossing(flop) SDFHx4_ASAP7_75t_R
set crossing(east_flop) SDFHx1_ASAP7_75t_R
set crossing(port_buffer) BUFx4_ASAP7_75t_R
set crossing(hold_buffers) {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The L2 inputs take no hold cell, so their port buffers are slowed to a
# wider margin than the rest of the block is repaired to
set crossing(hold_margin) 12
# M6 clearance beside a via pad as wide as a wire (end-of-line spacing) and
# beside a wider one (wide-metal spacing)
set crossing(pad_clearance) 0.040
set crossing(wide_pad_clearance) 0.072

# power grid and taps
set pdn(rail_width) 0.018
set pdn(lower_width) 1.6
set pdn(lower_spacing) 1.2
set pdn(lower_pitch) 10.8
set pdn(lower_offset) 2.0
set pdn(upper_width) 0.4
set pdn(upper_spacing) 0.24
set pdn(upper_pitch) 7.2
set pdn(mesh_cut_pitch) 0.114
set pdn(stack_cut_pitch) {0.34 0.08}
set pdn(top_layers) {M8 M9}
# M5 straps over the run-table macros, clear of their pins at the west edge
set pdn(run_table_width) 0.12
set pdn(run_table_spacing) 0.216
set pdn(run_table_pitch) 1.152
set pdn(run_table_offset) 1.2
# rows of cuts in the M5 to M8 stacks: 7 at 0.08 um span 0.55 um of M6
set pdn(run_table_stack_rows) 7
set pdn(tap_cell) TAPCELL_ASAP7_75t_R
set pdn(tap_distance) 25.0
set pdn(layer_resistance) {M8 8.4e-3 M9 8.9e-3}

# scan
set scan(chains) 16
set scan(core_chains) 13
set scan(cfg_chain) 15
set scan(snake_band) 5.4
set scan(swap) {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx2
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx2
}

# placement
set place(density) 0.62
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(setup_margin) 10
# Repair keeps a fifth of every slew and load limit in hand, because
# sign-off found slews over the limit on nets that the flow's timing had
# within it
set place(slew_margin) 20
set place(cap_margin) 20
# Cut long nets before routing. The flow's timer, unlike the sign-off's,
# barely degrades slew along a resistive wire, so a 7 kohm net met its limit
# in the flow and missed it by 230 ps at sign-off.
set place(max_wire_length) 100
set place(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* *_SL *SLVT* DFFHQx4* DFFLQx4* ICGx*DC*}

# clock trees
set cts(buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts(root_buffer) BUFx12f_ASAP7_75t_R
set cts(macro_buffer) BUFx12f_ASAP7_75t_R
set cts(macro_gate) ICGx3_ASAP7_75t_R
set cts(wire_layer) M5
set cts(clock_gates) {ICG*}
set cts(macro_lead) 60
set cts(lead_tolerance) 5
set cts(delay_buffer) BUFx4_ASAP7_75t_L
set cts(branch_span) 70.0
set cts(port_window) 30
set cts(hold_margin) 5

# routing
set route(signal_layers) M2-M7
set route(clock_layers) M5-M7
set route(crossing_layer) M6
set route(cut_resistance) {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set route(layer_adjustment) {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set route(clock_ndr) {-spacing *2 -width *1}
set route(threads) 8
# The routed database is repaired to 10 ps of hold at FF, on top of the
# uncertainty, and 40 ps of setup at SS, on extracted wires. A hold margin
# of 12 ps ahead of routing instead added 6,400 hold cells and took setup at
# SS from +38 to +6 ps. The flow's setup reads about 9 ps under the
# sign-off's.
set route(eco_hold_margin) 10
set route(eco_setup_margin) 40
set route(crossing_neighbour_limit) 210
set route(crossing_neighbour_min) 20

# final views
set final(fillers) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set final(picture_width) 800

set settings_arrays {floorplan macros pins crossing pdn scan place cts route final}

# A speed grade's own settings, which the build names, come on top of these
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}

# inputs from make
proc flow_input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flow: $name is not set"
    }
    return $default
}

# stage start and end
proc flow_start {stage_name} {
    set ::stage $stage_name
    set ::build [flow_input BUILD_DIR build]
    set ::stage_dir [file join $::build $stage_name]
    file mkdir $::stage_dir
    set ::stage_start [clock seconds]
    set threads [flow_input THREADS 8]
    set_thread_count $threads
    source [flow_input PLATFORM_TCL]
    set hooks [flow_input LAYOUT_HOOKS none]
    if {$hooks ne "none"} {
        source $hooks
    }
    puts "== $stage_name: [clock format $::stage_start -format {%Y-%m-%d %H:%M:%S}], $threads threads"
}

proc flow_note {text} {
    puts "== $::stage: $text"
}

proc flow_read_lefs {} {
    foreach lef [concat $::platform(TECH_LEF) $::platform(SC_LEF) $::platform(MACRO_LEF)] {
        read_lef $lef
    }
}

# Read both corners, with the macros' single view in each.
proc flow_read_libraries {} {
    set macro_libs [flow_input MACRO_LIB $::platform(MACRO_LIB)]
    define_corners slow fast
    foreach lib [concat $::platform(LIB_SS) $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::platform(LIB_FF) $macro_libs] {
        read_liberty -corner fast $lib
    }
    set_dont_use $::place(dont_use)
    unset_dont_use $::place(hold_cells)
}

# Give M8 and M9 the extraction rules' resistance. The platform gives them
# none, which stops the tools' own drop analysis of the grid.
proc flow_set_rc {} {
    source $::platform(SET_RC_TCL)
    foreach {layer resistance} $::pdn(layer_resistance) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    if {$::clock_tree_built} {
        set_wire_rc -clock -layer $::cts(wire_layer)
    }
}

# Read the constraints as they are; behind the tree they see a built clock.
# The constraints set global variables of their own, so the settings are
# put aside while they are read.
proc flow_read_sdc {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc [flow_input SDC_FUNC]
    }
    set saved [dict create]
    foreach name $::settings_arrays {
        dict set saved $name [array get ::$name]
        unset ::$name
    }
    read_sdc $sdc
    dict for {name values} $saved {
        unset -nocomplain ::$name
        array set ::$name $values
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Open the previous checkpoint. Behind the tree the constraints place the
# port budgets at the registers' mean clock arrival, so they are read again
# once the wires are estimated.
proc flow_open {previous_stage {tree_built 0} {parasitics none}} {
    set ::clock_tree_built $tree_built
    set odb [file join $::build $previous_stage $::design.odb]
    if {![file exists $odb]} {
        error "flow: $odb is missing"
    }
    read_db $odb
    flow_read_libraries
    flow_set_rc
    flow_read_sdc
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
        flow_read_sdc
    }
}

# Extract the routed wires and time with them. The timer takes extracted
# parasitics from a SPEF file, so they go through one.
# The technology LEF gives the cut layers no resistance, so extraction would
# leave the vias out and the flow would judge slew on lighter nets than the
# sign-off does. Each cut layer takes the kit's via resistance first.
proc flow_extract {spef} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::route(cut_resistance) {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform(RCX_RULES)
    write_spef $spef
    flow_read_spef $spef
}

# Annotate each corner. Read once, the file reaches only one of them, and the
# slow corner's slews are then judged without the wires.
proc flow_read_spef {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    flow_read_sdc
}

proc flow_save {} {
    write_db [file join $::stage_dir $::design.odb]
    write_def [file join $::stage_dir $::design.def]
}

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

# Early clock arrival at a pin at a corner, as {clock ps}
proc early_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):} $text -> clock time]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $clock $time]
}

# Route again the nets that detailed routing left in violation, with their
# wires removed, up to a few times. An incremental detailed route on a
# crowded block can leave shorts on nets that it did not need to touch.
proc route_violations_again {drc_report {tries 2}} {
    set violations 0
    for {set try 0} {$try <= $tries} {incr try} {
        set violations 0
        set names [dict create]
        if {[file exists $drc_report]} {
            set file [open $drc_report]
            set text [read $file]
            close $file
            set violations [regexp -all -line {^\s*violation type} $text]
            foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
                dict set names $name 1
            }
        }
        if {$violations == 0 || $try == $tries} { break }
        global_route -start_incremental
        set block [ord::get_db_block]
        set cleared 0
        foreach name [dict keys $names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} { continue }
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        global_route -end_incremental
        flow_note "$violations router violations: $cleared nets routed again"
        detailed_route -output_drc $drc_report -verbose 1
    }
    return $violations
}

# Order instance names by the numbers in them, so that bank 10 follows bank 9.
proc by_index {a b} {
    set key_a [regexp -all -inline {\d+} $a]
    set key_b [regexp -all -inline {\d+} $b]
    foreach x $key_a y $key_b {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return [string compare $a $b]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {by_index [$a getName] [$b getName]}}} $found]
}

proc um {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um_value} {
    return [expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Width of the crossing strip at each core edge: the flop, its port buffer
# and a tap at each end, rounded up to whole sites with one spare
proc crossing_strip_width {} {
    set db [ord::get_db]
    set width 0.0
    foreach name [list $::crossing(flop) $::crossing(port_buffer) $::pdn(tap_cell) $::pdn(tap_cell)] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "flow: no cell $name"
        }
        set width [expr {$width + [um [$master getWidth]]}]
    }
    set site_width [site_width]
    return [expr {ceil(($width + 2 * $site_width) / $site_width) * $site_width}]
}

proc site_width {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::platform(SITE)]
        if {$site ne "NULL"} {
            return [um [$site getWidth]]
        }
    }
    error "flow: no site $::platform(SITE)"
}

# L2 crossing by connectivity

proc signal_iterms {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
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
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# Loads of a net other than scan inputs
proc functional_loads {net} {
    set loads {}
    foreach load [signal_iterms $net INPUT] {
        if {[[$load getMTerm] getName] ni {SI SE}} { lappend loads $load }
    }
    return $loads
}

# Follow a net forward through single buffers to the one register it feeds.
proc next_register {net buffers_name} {
    upvar $buffers_name buffers
    while 1 {
        set loads [functional_loads $net]
        set registers {}
        foreach load $loads {
            if {[[[$load getInst] getMaster] isSequential]} { lappend registers [$load getInst] }
        }
        if {[llength $registers] == 1} {
            return [lindex $registers 0]
        }
        if {[llength $registers] > 1 || [llength $loads] != 1} {
            return "NULL"
        }
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer $inst]} {
            return "NULL"
        }
        lappend buffers $inst
        set net [[output_iterm $inst] getNet]
    }
}

proc output_net {inst} {
    set iterm [output_iterm $inst]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# Each bit as {index west_port west_buffers stage1 stage2 east_buffers east_port},
# data bits first and control bits after them.
proc crossing_bits {} {
    set block [ord::get_db_block]
    set bits {}
    set data_width 0
    foreach bterm [$block getBTerms] {
        if {[string match {l2_w_data\[*\]} [$bterm getName]]} { incr data_width }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^l2_w_(data|ctrl)\[(\d+)\]$} $name -> field bit]} { continue }
        set index [expr {$field eq "data" ? $bit : $data_width + $bit}]
        set west_buffers {}
        set first [next_register [$bterm getNet] west_buffers]
        if {$first eq "NULL"} {
            error "crossing: $name does not reach exactly one register"
        }
        set middle {}
        set second [next_register [output_net $first] middle]
        if {$second eq "NULL" || [llength $middle] > 0} {
            error "crossing: [$first getName] does not drive exactly one register"
        }
        set east_buffers {}
        set net [output_net $second]
        while 1 {
            set east_port ""
            foreach out [$net getBTerms] {
                set east_port [$out getName]
            }
            if {$east_port ne ""} { break }
            set buffer "NULL"
            foreach load [functional_loads $net] {
                set inst [$load getInst]
                if {![is_buffer $inst]} { continue }
                foreach out [[output_net $inst] getBTerms] {
                    if {[string match l2_e_* [$out getName]]} { set buffer $inst }
                }
            }
            if {$buffer eq "NULL"} {
                set loads [functional_loads $net]
                if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                    set buffer [[lindex $loads 0] getInst]
                }
            }
            if {$buffer eq "NULL"} {
                error "crossing: [$second getName] does not reach an east port alone"
            }
            lappend east_buffers $buffer
            set net [output_net $buffer]
        }
        if {$east_port ne "l2_e_${field}\[$bit\]"} {
            error "crossing: $name arrives at $east_port"
        }
        lappend bits [list $index $name $west_buffers $first $second $east_buffers $east_port]
    }
    return [lsort -integer -index 0 $bits]
}

# Row of bit index, counted from the bottom of the core, with a gap at the
# middle for the L2 clock pin. The rows beside the run-table macros are
# skipped: their via stacks would otherwise be cut for the crossing tracks,
# and these narrow macros, with one strap pair over them, need every stack.
proc crossing_row {index bit_count row_count} {
    set blocked [crossing_blocked_rows]
    set needed [expr {$bit_count + $::pins(crossing_gap_rows) + [llength $blocked]}]
    set row [expr {($row_count - $needed) / 2}]
    set placed 0
    set gap_done 0
    while {1} {
        if {[lsearch -exact -integer $blocked $row] < 0} {
            if {$placed == $bit_count / 2 && !$gap_done} {
                incr row $::pins(crossing_gap_rows)
                set gap_done 1
                continue
            }
            if {$placed == $index} {
                return $row
            }
            incr placed
        }
        incr row
    }
}

# Rows that a run-table macro or its keep-out covers
proc crossing_blocked_rows {} {
    if {[info exists ::crossing_blocked]} {
        return $::crossing_blocked
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set halo [dbu $::macros(halo)]
    set rows {}
    foreach inst [instances_of $::macros(run_table)] {
        if {![$inst isPlaced]} { continue }
        set box [$inst getBBox]
        set first [expr {([$box yMin] - $halo - [$core yMin]) / $row_height}]
        set last [expr {([$box yMax] + $halo - [$core yMin] - 1) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            if {[lsearch -exact -integer $rows $row] < 0} { lappend rows $row }
        }
    }
    set ::crossing_blocked [lsort -integer $rows]
    return $::crossing_blocked
}

proc crossing_nets {} {
    set nets {}
    foreach bit [crossing_bits] {
        lassign $bit index west west_buffers first second east_buffers east
        lappend nets [[output_iterm $first] getNet]
    }
    return $nets
}

# Hold the nets between the two crossing stages to their layer. The router's
# own command for this comes from the tool set-up, which must define
# hold_net_layers.
proc hold_crossing_nets {} {
    if {[info commands hold_net_layers] eq ""} {
        error "flow: no hold_net_layers command to keep the crossing on $::route(crossing_layer)"
    }
    set names {}
    foreach net [crossing_nets] {
        lappend names [$net getName]
    }
    hold_net_layers $names $::route(crossing_layer)
    flow_note "[llength $names] crossing nets held to $::route(crossing_layer)"
}

proc inside_any {point boxes} {
    lassign $point x y
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# M6 track of each crossing bit, within its own row and clear of the via
# stacks of the power grid, as {index track stacks}. A track may still
# pass too near stacks over a macro, which are listed by location so that
# they can be taken out. Stacks on the rails cannot go, so a track near one
# is never taken.
proc crossing_tracks {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::route(crossing_layer)]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    set half_wire [expr {[$layer getWidth] / 2}]

    # Map every M6 pad of the grid to the tracks that it blocks
    set blocked [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    set pads {}
                    foreach shape [$via getBoxes] {
                        if {[$shape getTechLayer] eq $layer} {
                            lappend pads [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    set x [$box xCenter]
                    set y [$box yCenter]
                    set pads [list [list [$box yMin] [$box yMax]]]
                } else {
                    continue
                }
                foreach pad $pads {
                    lassign $pad y0 y1
                    set clearance [dbu [expr {$y1 - $y0 > [$layer getWidth] ? \
                        $::crossing(wide_pad_clearance) : $::crossing(pad_clearance)}]]
                    set low [expr {int(ceil(double($y0 - $clearance - $half_wire - $origin + 1) / $step))}]
                    set high [expr {int(floor(double($y1 + $clearance + $half_wire - $origin - 1) / $step))}]
                    for {set track $low} {$track <= $high} {incr track} {
                        dict lappend blocked $track [list $x $y]
                    }
                }
            }
        }
    }

    # Stacks that stand over a macro
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
    }

    # Take the track of each row that needs the fewest stacks out
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_count [expr {round(double([$core dy]) / $row_height)}]
    set bit_count [llength [crossing_bits]]
    set chosen {}
    for {set index 0} {$index < $bit_count} {incr index} {
        set row_y [expr {[$core yMin] + [crossing_row $index $bit_count $row_count] * $row_height}]
        set middle [expr {$row_y + $row_height / 2}]
        set best ""
        set first [expr {int(ceil(double($row_y - $origin) / $step))}]
        for {set track $first} {$origin + $track * $step < $row_y + $row_height} {incr track} {
            set stacks [lsort -unique [expr {[dict exists $blocked $track] ? [dict get $blocked $track] : {}}]]
            set rail 0
            foreach stack $stacks {
                if {![inside_any $stack $macro_boxes]} { set rail 1 }
            }
            if {$rail} { continue }
            set y [expr {$origin + $track * $step}]
            set cost [list [llength $stacks] [expr {abs($y - $middle)}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
                ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                set best [list $cost $y $stacks]
            }
        }
        if {$best eq ""} {
            error "flow: crossing bit $index has no $::route(crossing_layer) track clear of the rail stacks"
        }
        lappend chosen [list $index [lindex $best 1] [lindex $best 2]]
    }
    return $chosen
}

# figures

proc area_figures {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macro_area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [dict create cells $count cell_area $cells macro_area $macro_area core_area $core_area \
        die_width [um [$die dx]] die_height [um [$die dy]] \
        utilization [expr {100.0 * ($cells + $macro_area) / $core_area}]]
}

proc worst_and_total {clock corner delay} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst ""
    set total 0.0
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        set ends [find_timing_paths -path_delay $delay -corner $corner -path_group $clock -group_path_count 1]
        foreach end $ends {
            set worst [expr {[$end slack] * 1e12}]
        }
    }
    if {$worst eq ""} { set worst "none" } else { set worst [format %.1f $worst] }
    return [list $worst [format %.1f $total]]
}

# Print the stage's figures and keep them beside the checkpoint.
proc flow_figures {{extra {}}} {
    set lines {}
    dict for {key value} [area_figures] {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.2f $value]
        }
        lappend lines "$key $value"
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [worst_and_total $name slow max] wns tns
        lappend lines "setup_wns_slow_$name $wns" "setup_tns_slow_$name $tns"
        lassign [worst_and_total $name fast min] wns tns
        lappend lines "hold_wns_fast_$name $wns" "hold_tns_fast_$name $tns"
        lassign [worst_and_total $name slow min] wns tns
        lappend lines "hold_wns_slow_$name $wns"
    }
    foreach {key value} $extra {
        lappend lines "$key $value"
    }
    set file [open [file join $::stage_dir figures.txt] w]
    foreach line $lines {
        puts $file $line
        puts "== $::stage: $line"
    }
    close $file
    flow_note "done in [expr {[clock seconds] - $::stage_start}] s"
}
