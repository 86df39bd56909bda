# Timing ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
flow_start eco
flow_open route 1
set_thread_count $route(threads)

# Time the routed database on the wires that routing extracted. Extraction
# here would drop the router's patches before the checkpoint is written.
flow_read_spef [file join $build route $design.spef]

# Sum what the endpoints lack of the setup and hold targets
proc total_misses {} {
    set total 0.0
    foreach {delay corner target} [list max slow $::route(eco_setup_margin) min fast $::route(eco_hold_margin)] {
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $target] {
            set total [expr {$total + [$end slack] * 1e12 - $target}]
        }
    }
    return $total
}
set setup [find_timing_paths -path_delay max -corner slow -group_path_count 1 -slack_max $route(eco_setup_margin)]
set hold [find_timing_paths -path_delay min -corner fast -group_path_count 1 -slack_max $route(eco_hold_margin)]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
flow_note "$limits slew and load limits missed on the routed wires"
set before [total_misses]

# Mend the last slew, load, setup and hold misses with sized cells and
# buffers, then route what changed
set rounds 0
set drc_report [file join $stage_dir drc.rpt]
file delete $drc_report
if {$setup ne "" || $hold ne "" || $limits > 0} {
    incr rounds
    flow_note "mending slew, load, setup and hold on the routed database"
    set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
    foreach {layer adjustment} $route(layer_adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    hold_crossing_nets
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
    flow_read_sdc
    repair_timing -setup -setup_margin $route(eco_setup_margin)
    repair_timing -hold -hold_margin $route(eco_hold_margin) -setup_margin $route(eco_setup_margin)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
} else {
    flow_note "no limit, setup or hold miss on the routed database"
}

set violations 0
if {$rounds > 0} {
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
} else {
    set file [open [file join $build route figures.txt]]
    regexp -line {^router_drc_violations (\d+)} [read $file] -> violations
    close $file
}

flow_save
flow_extract [file join $stage_dir $design.spef]

# Keep the routed database where the repair lost more than it gained
set after [total_misses]
flow_note [format "setup and hold short of their targets by %.1f ps before the repair, %.1f ps after" $before $after]
if {$rounds > 0 && $after < $before} {
    flow_note "the repair lost more than it gained, so the routed database is kept"
    foreach name [list $design.odb $design.def $design.spef figures.txt] {
        file copy -force [file join $build route $name] [file join $stage_dir $name]
    }
    set file [open [file join $stage_dir figures.txt] a]
    puts $file "eco_rounds 0"
    close $file
    exit 0
}
flow_figures [list eco_rounds $rounds router_drc_violations $violations]
