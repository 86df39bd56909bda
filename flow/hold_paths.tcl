# Hold path report

source [file join [file dirname [info script]] settings.tcl]
flow_start hold_paths
set source_stage [flow_input HOLD_STAGE final]
flow_open $source_stage 1
flow_read_spef [file join $build $source_stage $design.spef]
set count [flow_input HOLD_PATHS 20]

# Name a path's ends by instance and pin, or by port
proc point_name {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return "port $name"
    }
    return $name
}

# Count the hold cells and buffers along the data path
proc path_cells {path} {
    set hold 0
    set buffers 0
    set stages 0
    foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} { continue }
        set inst [$pin instance]
        if {[$pin is_driver]} {
            incr stages
            set master [[$inst liberty_cell] name]
            if {[string match HB* $master]} { incr hold }
            if {[string match BUF* $master]} { incr buffers }
        }
    }
    return [list $stages $hold $buffers]
}

# Sort a path by where it starts and ends
proc path_kind {path} {
    set start [$path startpoint]
    set end [$path endpoint]
    set from [expr {[$start is_top_level_port] ? "port" : "register"}]
    if {[$end is_top_level_port]} {
        return "$from to port"
    }
    set master [[[$end instance] liberty_cell] name]
    if {[string match fake* $master]} {
        return "$from to macro"
    }
    if {[$end port_name] eq "SI"} {
        return "$from to scan input"
    }
    return "$from to register"
}

# List the worst hold endpoints at FF with the setup slack at SS through the
# same endpoint, in each mode
set report [open [file join $stage_dir hold_paths.txt] w]
foreach {mode sdc} [list func [flow_input SDC_FUNC] shift [flow_input SDC_SHIFT]] {
    flow_read_sdc $sdc
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -command {apply {{a b} {
        expr {[$a slack] < [$b slack] ? -1 : ([$a slack] > [$b slack] ? 1 : 0)}}}} $ends] 0 [expr {$count - 1}]]
    puts $report "mode $mode"
    puts $report [format "%-4s %7s %7s %7s %6s %4s %4s  %s -> %s" rank hold_ps skew_ps setup_ps stages hb buf start end]
    set rank 0
    foreach path $ends {
        incr rank
        set start [$path startpoint]
        set end [$path endpoint]
        set skew [expr {[$path clk_skew] * 1e12}]
        set setup [find_timing_paths -path_delay max -corner slow -to $end -group_path_count 1]
        set setup_slack [expr {$setup eq "" ? "none" : [format %.1f [expr {[$setup slack] * 1e12}]]}]
        lassign [path_cells $path] stages hold buffers
        puts $report [format "%-4d %7.1f %7.1f %7s %6d %4d %4d  %s -> %s" $rank [expr {[$path slack] * 1e12}] \
            $skew $setup_slack $stages $hold $buffers [point_name $start] [point_name $end]]
    }
    set under 0
    foreach limit {5 8 10 12 15} {
        set found [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit]
        set kinds [dict create]
        foreach path $found {
            dict incr kinds [path_kind $path]
        }
        puts $report "mode $mode: [llength $found] endpoints under $limit ps at FF ([join [lmap {kind number} [lsort -stride 2 $kinds] {list $number $kind}] {, }])"
    }
    puts $report ""
}
close $report
flow_note "hold paths in [file join $stage_dir hold_paths.txt]"
