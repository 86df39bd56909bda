# Abstract and timing views

source [file join [file dirname [info script]] settings.tcl]

# Port constraints of one mode
# The mode's constraints are read on the final netlist before the tree, where
# every port budget counts from the clock port itself. The macros' early
# clock and the derates apply inside the block only, so they are taken off
# before the constraints are written out.
if {[info exists ::env(VIEW_MODE)]} {
    set mode [flow_input VIEW_MODE]
    flow_start [file join views ports]
    set clock_tree_built 0
    foreach lib [concat $::platform(LIB_SS) [flow_input MACRO_LIB $::platform(MACRO_LIB)]] {
        read_liberty $lib
    }
    read_verilog [file join $build final $design.v]
    link_design $design
    flow_read_sdc [flow_input VIEW_SDC]
    unset_clock_latency [get_pins -hierarchical *]
    unset_timing_derate

    set sdc [file join $stage_dir ${design}_${mode}_ports.sdc]
    write_sdc $sdc
    if {![file exists $sdc]} {
        error "views: no port constraints written for $mode"
    }
    flow_note "port constraints $sdc"
    exit 0
}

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

# Write the abstract once, from the slow corner's session
set lef [file join $build views $design.lef]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $lef
    if {![file exists $lef]} {
        error "views: no abstract written"
    }
    flow_note "abstract $lef"
}

# Extract this corner's parasitics
# The kit has one set of extraction rules, which the sign-off applies at
# every corner, so the three files hold the same wires. The cut layers take
# the kit's via resistance first, as in the flow.
set tech [ord::get_db_tech]
foreach {layer ohms} $route(cut_resistance) {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::platform(RCX_RULES)
set spef [file join $stage_dir $design.spef]
write_spef $spef
read_spef $spef
flow_note "parasitics $spef"

flow_read_sdc [flow_input VIEW_SDC]

# Free the test inputs. The functional constraints hold them at 0, which
# would leave the model without their arcs into the scan flops and clock
# gates, and the top times them in its shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Write the timing model
set lib [file join $stage_dir $design.lib]
write_timing_model -library_name ${design}_$corner $lib
if {![file exists $lib]} {
    error "views: no timing model written"
}
flow_note "timing model $lib"
flow_note "done in [expr {[clock seconds] - $stage_start}] s"
