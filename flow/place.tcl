# Placement

source [file join [file dirname [info script]] settings.tcl]
flow_start place
flow_open scan_swap

set block [ord::get_db_block]
set db [ord::get_db]
set core_box [$block getCoreArea]

# Buffer the ports, and keep the buffers through placement and repair,
# which once left rst_core_n with no buffer. Stitching moves the scan
# ports' buffers, so those are kept after it.
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
proc keep_port_buffers {pattern {skip ""}} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {![string match $pattern $name] || ($skip ne "" && [string match $skip $name])} { continue }
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[is_buffer $inst]} {
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
            incr kept
        }
    }
    flow_note "$kept buffers of ports $pattern kept"
}
keep_port_buffers * scan_*

# Find the row piece at each core edge, by height
set west_rows [dict create]
set east_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core_box xMin]} { dict set west_rows [$box yMin] $row }
    if {[$box xMax] == [$core_box xMax]} { dict set east_rows [$box yMin] $row }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_count [expr {round(double([$core_box dy]) / $row_height)}]
set tap_width [[$db findMaster $pdn(tap_cell)] getWidth]

proc put_cell {inst x row} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

proc width_of {inst} {
    return [[$inst getMaster] getWidth]
}

# Place the crossing columns: port buffer at the pin, then the stage flop,
# one bit a row in bit order
set bits [crossing_bits]
set bit_count [llength $bits]
set held_cells {}
foreach bit $bits {
    lassign $bit index west west_buffers first second east_buffers east
    if {[llength $west_buffers] != 1 || [llength $east_buffers] != 1} {
        error "place: crossing bit $index has [llength $west_buffers] west and [llength $east_buffers] east buffers"
    }
    set y [expr {[$core_box yMin] + [crossing_row $index $bit_count $row_count] * $row_height}]
    if {![dict exists $west_rows $y] || ![dict exists $east_rows $y]} {
        error "place: no row at the core edge for crossing bit $index"
    }
    set west_row [dict get $west_rows $y]
    set east_row [dict get $east_rows $y]

    set x [expr {[$core_box xMin] + $tap_width}]
    foreach inst [concat $west_buffers $first] {
        put_cell $inst $x $west_row
        set x [expr {$x + [width_of $inst]}]
    }
    set x [expr {[$core_box xMax] - $tap_width}]
    foreach inst [lreverse [concat $second $east_buffers]] {
        set x [expr {$x - [width_of $inst]}]
        put_cell $inst $x $east_row
    }
    lappend held_cells {*}[concat $west_buffers $first $second $east_buffers]
}

# Keep repair away from the crossing, which must stay two flops and its port buffers
foreach inst $held_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {D QN A Y} && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
hold_crossing_nets
flow_note "$bit_count crossing bits placed at both core edges"

# Place the rest, spreading cells where the global routes crowd. The
# six-lane line buffer packed the bank channels so densely that detailed
# routing left thousands of M6 shorts there.
global_placement -timing_driven -routability_driven -density $place(density)

# Stitch the scan chains by the placed locations
source [file join [file dirname [info script]] scan_stitch.tcl]

# Keep the scan port buffers that stitching placed
keep_port_buffers {scan_*}

# Repair slew, load and setup at both corners. Case analysis holds the test
# enable constant, and repair would leave the clock gates' test inputs on
# one driver, so it is lifted for the slew repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin) \
    -max_wire_length $place(max_wire_length)
flow_read_sdc
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
check_placement

flow_figures [list scan_chains $scan_chain_count]
flow_save
