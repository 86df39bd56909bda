# Abstract and timing views

source [file join [file dirname [info script]] settings.tcl]
set corner [flow_input VIEW_CORNER]
if {$corner ni {SS TT FF}} {
    error "views: no corner $corner"
}
flow_start [file join views $corner]
set clock_tree_built 1

# Read the final database with this corner's Liberty alone. With several
# corners loaded, the fast model would take the slow clock-to-output.
read_db [file join $build final $design.odb]
foreach lib [concat $::platform(LIB_$corner) [flow_input MACRO_LIB $::platform(MACRO_LIB)]] {
    read_liberty $lib
}
flow_set_rc
read_spef [file join $build final $design.spef]
flow_read_sdc [flow_input VIEW_SDC]

# Write the abstract once, from the slow corner's session
set lef [file join $build views $design.lef]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $lef
    if {![file exists $lef]} {
        error "views: no abstract written"
    }
    flow_note "abstract $lef"
}

# Write the timing model
set lib [file join $stage_dir $design.lib]
write_timing_model -library_name ${design}_$corner $lib
if {![file exists $lib]} {
    error "views: no timing model written"
}
flow_note "timing model $lib"
flow_note "done in [expr {[clock seconds] - $stage_start}] s"
