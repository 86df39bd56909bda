# Failing endpoints by unit and by class
#
# Times a stage's database under the constraints of the grade that make
# names (its period, uncertainty and macro lead), with the stage's own
# extracted or estimated wires, and counts the endpoints under a slack limit
# by unit and by class, with the worst and total slack of each. Setup is
# timed at SS in both modes and hold at FF in both modes.

source [file join [file dirname [info script]] settings.tcl]
flow_start slack_classes
set source_stage [flow_input SLACK_STAGE final]
set source_build [flow_input SLACK_BUILD $build]
set limit_ps [flow_input SLACK_LIMIT 0]
set ::build $source_build
flow_open $source_stage 1
set spef [file join $source_build $source_stage $design.spef]
if {[file exists $spef]} {
    flow_read_spef $spef
    set wires "extracted ($spef)"
} else {
    estimate_parasitics -placement
    flow_read_sdc
    set wires "estimated from placement"
}
set ::build [flow_input BUILD_DIR build]
set stage_dir [file join $::build slack_classes]
file mkdir $stage_dir

proc inst_name {pin} {
    if {[$pin is_top_level_port]} { return "" }
    return [get_full_name [$pin instance]]
}

proc is_macro_pin {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    return [string match fake* [[[$pin instance] liberty_cell] name]]
}

# The unit is the first level of the endpoint's register or macro name, or
# the port
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return "port" }
    set name [inst_name $pin]
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
    return "top"
}

# Classes, the first that matches: port paths, into and out of a macro, the
# horizontal run recurrence, the area unit's reciprocal and multiply, the
# blender, and the other flop-to-flop paths
proc class_of {path} {
    set start [$path startpoint]
    set end [$path endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} { return "port" }
    if {[is_macro_pin $end]} { return "into macro" }
    if {[is_macro_pin $start]} { return "out of macro" }
    set end_name [inst_name $end]
    if {[string match u_hsearch.state_* $end_name]} { return "horizontal recurrence" }
    if {[string match u_area.recip_q* $end_name]} { return "area reciprocal" }
    if {[string match u_area.weights* $end_name]} { return "area multiply" }
    if {[string match u_blend.* $end_name]} { return "blender" }
    return "flop to flop"
}

proc add_to {table_name key slack} {
    upvar $table_name table
    if {![dict exists $table $key]} {
        dict set table $key [list 0 $slack 0.0]
    }
    lassign [dict get $table $key] count worst total
    dict set table $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

proc print_table {file title table} {
    puts $file [format "  %-24s %6s %9s %11s" $title endpoints wns_ps tns_ps]
    foreach key [lsort [dict keys $table]] {
        lassign [dict get $table $key] count worst total
        puts $file [format "  %-24s %6d %9.1f %11.1f" $key $count $worst $total]
    }
}

set report [open [file join $stage_dir slack_classes.txt] w]
puts $report "database $source_build/$source_stage/$design.odb, wires $wires"
puts $report "clk_core period $::env(CORE_PERIOD_PS) ps, setup uncertainty $::env(CORE_UNCERTAINTY_PS) ps, macro lead before the tree $::env(MACRO_LEAD_PS) ps (not applied: the tree is built)"
puts $report "endpoints with slack under $limit_ps ps; worst and total slack in ps"
foreach {mode sdc} [list func [flow_input SDC_FUNC] shift [flow_input SDC_SHIFT]] {
    flow_read_sdc $sdc
    foreach {check delay corner} {setup max slow hold min fast} {
        set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit_ps]
        set by_unit [dict create]
        set by_class [dict create]
        set by_clock [dict create]
        set worst_paths {}
        foreach path $ends {
            set slack [expr {[$path slack] * 1e12}]
            add_to by_unit [unit_of [$path endpoint]] $slack
            add_to by_class [class_of $path] $slack
            set clock [$path endpoint_clock]
            add_to by_clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] $slack
            lappend worst_paths [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
        set corner_name [expr {$corner eq "slow" ? "SS" : "FF"}]
        puts $report ""
        puts $report "$check $mode $corner_name: [llength $ends] endpoints"
        if {[llength $ends]} {
            print_table $report "by capture clock" $by_clock
            print_table $report "by unit" $by_unit
            print_table $report "by class" $by_class
            puts $report "  worst ten"
            foreach item [lrange [lsort -real -index 0 $worst_paths] 0 9] {
                lassign $item slack start end
                puts $report [format "    %8.1f  %s -> %s" $slack $start $end]
            }
        }
    }
}
close $report
flow_note "slack classes in [file join $stage_dir slack_classes.txt]"
