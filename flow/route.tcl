# Routing

source [file join [file dirname [info script]] settings.tcl]
flow_start route
flow_open cts 1 placement
set_thread_count $route(threads)

set block [ord::get_db_block]

# Set the routing layers and the clock rule
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
hold_crossing_nets

# Copy the crossing wires that the crossing stage routed alone, as fixed
# wires, so that the router takes the rest around them. Every cell and
# supply wire stands where it stood there. The router moved some plain
# routed wires off their track to make way for other nets.
set tech [ord::get_db_tech]
set file [open [file join $build crossing $design.def]]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set finish [string first "\nEND NETS" $text]
if {$start < 0 || $finish < 0} {
    error "route: the crossing stage's DEF has no NETS section"
}
set copied 0
foreach statement [split [string range $text $start $finish] ";"] {
    set words [regexp -all -inline {\S+} $statement]
    set position [lsearch -exact $words "-"]
    if {$position < 0} { continue }
    set net [$block findNet [string map {\\ ""} [lindex $words [expr {$position + 1}]]]]
    if {$net eq "NULL" || [lsearch -exact $words ROUTED] < 0} { continue }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set last {}
    for {set i [lsearch -exact $words ROUTED]} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            + { break }
            TAPER { }
            MASK - STYLE - TAPERRULE { incr i }
            ROUTED - NEW {
                incr i
                $encoder newPath [$tech findLayer [lindex $words $i]] FIXED
                set last {}
            }
            ( {
                set point [lrange $words [expr {$i + 1}] [expr {[lsearch -start $i -exact $words )] - 1}]]
                set i [lsearch -start $i -exact $words )]
                lassign $point x y extension
                if {$x eq "*"} { set x [lindex $last 0] }
                if {$y eq "*"} { set y [lindex $last 1] }
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
                set last [list $x $y]
            }
            RECT {
                lassign [lrange $words [expr {$i + 2}] [expr {$i + 5}]] x0 y0 x1 y1
                $encoder addRect $x0 $y0 $x1 $y1
                incr i 6
            }
            default {
                set via [$tech findVia $word]
                if {$via eq "NULL"} {
                    error "route: crossing net [$net getName] uses $word, which is no technology via"
                }
                $encoder addTechVia $via
            }
        }
    }
    $encoder end
    incr copied
}
if {$copied != [llength [crossing_nets]]} {
    error "route: $copied crossing wires copied for [llength [crossing_nets]] nets"
}
flow_note "$copied crossing wires copied"

create_ndr -name clock_spaced {*}$route(clock_ndr)
assign_ndr -ndr clock_spaced -all_clocks

# Route globally; overflow stops the stage with the congestion report
set congestion_report [file join $stage_dir congestion.rpt]
global_route -guide_file [file join $stage_dir $design.guide] -congestion_report_file $congestion_report
flow_note "global route without overflow"

# Count the demand over the adjusted capacity, which the router accepts
# where free tracks remain
set excess 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
        incr excess [expr {$usage - $capacity}]
    }
    close $file
}
flow_note "$excess tracks of demand over the adjusted capacity"

# Repair what the global routes show
estimate_parasitics -global_routing
flow_read_sdc
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
flow_read_sdc
repair_timing -setup -setup_margin $place(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
global_route -end_incremental

# Check antennas and repair them
set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
if {$antennas > 0} {
    repair_antennas
    set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
}
flow_note "$antennas antenna violations"

# Route in detail
set drc_report [file join $stage_dir drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set violations [route_violations_again $drc_report]
flow_note "$violations router DRC violations"

# Measure the crossing wires on each layer, vias aside
set lengths [dict create]
set shape [odb::dbShape]
foreach net [crossing_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "route: crossing net [$net getName] has no wire"
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} { continue }
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
}
set crossing_total 0
dict for {layer length} $lengths {
    incr crossing_total $length
}
set crossing_share [expr {$crossing_total ? 100.0 * [dict get [dict merge [dict create $route(crossing_layer) 0] $lengths] $route(crossing_layer)] / $crossing_total : 0}]
dict for {layer length} $lengths {
    flow_note [format "crossing wire on %s: %.1f um" $layer [um $length]]
}

flow_save

# Time the routed wires. Extraction drops the router's patches, so the
# checkpoint is written first.
flow_extract [file join $stage_dir $design.spef]
flow_figures [list overflow 0 adjusted_excess $excess antenna_violations $antennas router_drc_violations $violations \
    crossing_on_layer_pct [format %.1f $crossing_share]]
