# L2 crossing wires

source [file join [file dirname [info script]] settings.tcl]
flow_start crossing
flow_open cts 1

set block [ord::get_db_block]

# Find the bits and their tracks while the port nets still stand
set bits [crossing_bits]
set tracks_by_bit [crossing_tracks]
set nets [crossing_nets]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
hold_crossing_nets

# Draw each run straight along its own M6 track, from the first flop's
# output to the second flop's input. The router adds the pin access.
set m6 [[ord::get_db_tech] findLayer $route(crossing_layer)]
set tracks [dict create]
foreach item $tracks_by_bit {
    lassign $item index y stacks
    if {$stacks ne {}} {
        error "crossing: bit $index passes [llength $stacks] via stacks on $route(crossing_layer)"
    }
    dict set tracks $index $y
}
foreach bit $bits {
    lassign $bit index west west_buffers first second
    set start [[output_iterm $first] getBBox]
    set end [[$second findITerm D] getBBox]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create [output_net $first]]
    $encoder newPath $m6 ROUTED
    $encoder addPoint [$start xCenter] [dict get $tracks $index]
    $encoder addPoint [$end xCenter] [dict get $tracks $index]
    $encoder end
}
flow_note "[dict size $tracks] runs drawn on $route(crossing_layer)"

# Drop every other signal net in this session, so that the router lays
# out the crossing alone. The stage writes its wires as DEF and keeps no
# checkpoint.
set kept [dict create]
foreach net $nets {
    dict set kept [$net getName] 1
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kept [$net getName]]} { continue }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr dropped
}
flow_note "$dropped other nets dropped"

# Wall off each row 1 um past the flops of both columns, on every routing
# layer but the run's own track, so that the router joins the pin access
# to the run beside the flops. The walls stay in this session only.
set tech [ord::get_db_tech]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hole [expr {[$m6 getWidth] / 2 + [dbu $crossing(wide_pad_clearance)]}]
set wall [dbu 0.2]
set walls 0
foreach bit $bits {
    lassign $bit index west west_buffers first second
    set track [dict get $tracks $index]
    set row_y [[$first getBBox] yMin]
    foreach x [list [expr {[[$first getBBox] xMax] + [dbu 1.0]}] [expr {[[$second getBBox] xMin] - [dbu 1.0] - $wall}]] {
        foreach layer_name {M2 M3 M4 M5 M7} {
            odb::dbObstruction_create $block [$tech findLayer $layer_name] $x [expr {$row_y + [dbu 0.05]}] \
                [expr {$x + $wall}] [expr {$row_y + $row_height - [dbu 0.05]}]
        }
        odb::dbObstruction_create $block $m6 $x $row_y [expr {$x + $wall}] [expr {$track - $hole}]
        odb::dbObstruction_create $block $m6 $x [expr {$track + $hole}] [expr {$x + $wall}] [expr {$row_y + $row_height}]
        incr walls
    }
}
flow_note "$walls walls beside the columns"

# Route the pin access
global_route
set drc_report [file join $stage_dir drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
if {$violations > 0} {
    error "crossing: $violations router DRC violations, see $drc_report"
}

# Count the runs that left their track
set moved 0
set shape [odb::dbShape]
foreach net $nets {
    set heights {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {![$shape isVia] && [$shape getTechLayer] eq $m6 && [$shape getDX] > [dbu 10.0]} {
            lappend heights [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
    }
    if {[llength [lsort -unique $heights]] != 1} { incr moved }
}
flow_note "$moved runs left their track"

write_def [file join $stage_dir $design.def]
set file [open [file join $stage_dir figures.txt] w]
puts $file "crossing_nets [dict size $kept]"
puts $file "runs_off_track $moved"
puts $file "router_drc_violations $violations"
close $file
flow_note "done in [expr {[clock seconds] - $stage_start}] s"
