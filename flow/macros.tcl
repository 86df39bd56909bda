# Macro placement

source [file join [file dirname [info script]] settings.tcl]
flow_start macros
flow_open floorplan

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_x0 [um [$core_box xMin]]
set core_y0 [um [$core_box yMin]]
set core_x1 [um [$core_box xMax]]
set core_y1 [um [$core_box yMax]]

# Find the macros by master, in bank order
set banks [instances_of $macros(bank)]
set records [instances_of $macros(record)]
set run_tables [instances_of $macros(run_table)]
if {[llength $banks] != 10 || [llength $records] != 3 || [llength $run_tables] != 2} {
    error "macros: found [llength $banks] banks, [llength $records] record and [llength $run_tables] run-table macros"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set halo $macros(halo)
set channel $macros(bank_channel)
set site_width [site_width]
set strip [crossing_strip_width]

proc snap_down {value grid origin} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid origin} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

# Keep macros on the site grid across and on the tracks of their M4 pins up
set track_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
proc put_macro {inst x y orient {abut 0}} {
    if {!$abut} {
        set x [snap_up $x $::site_width $::core_x0]
    }
    set y [snap_down $y $::track_pitch 0.0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [dbu $::macros(halo)]
    $inst setHalo $halo $halo $halo $halo
    set box [$inst getBBox]
    flow_note [format "%-40s %-4s %8.3f %8.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
    return [um [$box xMax]]
}

# Place a pair around its channel, the first bank mirrored so that both pin
# edges face it. Banks that stand back to back abut exactly, since a sliver
# between their obstructions breaks the spacing rules.
proc put_pair {first second x y {abut 0}} {
    set x [expr {[put_macro $first $x $y MY $abut] + $::channel}]
    return [put_macro $second $x $y R0]
}
set pair_width [expr {2 * $bank_width + $channel + $site_width}]

# Keep the banks clear of the crossing strips at both core edges
set west [expr {$core_x0 + $strip + $halo}]
set east [expr {$core_x1 - $strip - $halo}]
if {$east - $west < 2 * $pair_width} {
    error [format "macros: two bank pairs need %.2f um between the strips, %.2f um given" \
        [expr {2 * $pair_width}] [expr {$east - $west}]]
}

# North row: one pair at each end, the register block between them
set north_y [expr {$core_y1 - $bank_height}]
put_pair [lindex $banks 0] [lindex $banks 1] $west $north_y
put_pair [lindex $banks 2] [lindex $banks 3] [snap_down [expr {$east - $pair_width}] $site_width $core_x0] $north_y

# South row: two pairs back to back in the middle, so that each channel of
# one row lies over a bank of the other. The rows stand apart by a gap that
# lets the router reach the lowest pins of the north banks.
set south_y [expr {[snap_down $north_y $track_pitch 0.0] - $macros(bank_row_gap) - $bank_height}]
set x [expr {($core_x0 + $core_x1) / 2 - $pair_width}]
set x [put_pair [lindex $banks 4] [lindex $banks 5] $x $south_y]
put_pair [lindex $banks 6] [lindex $banks 7] $x $south_y 1

# Check the offset of the rows
proc spans {insts} {
    set found {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend found [list [$box xMin] [$box xMax]]
    }
    return [lsort -integer -index 0 $found]
}
foreach {row other} [list [lrange $banks 0 3] [lrange $banks 4 7] [lrange $banks 4 7] [lrange $banks 0 3]] {
    set row_spans [spans $row]
    foreach {first second} $row_spans {
        lassign $first a0 a1
        lassign $second b0 b1
        set covered 0
        foreach span [spans $other] {
            lassign $span c0 c1
            if {$c0 <= $a1 && $c1 >= $b0} { set covered 1 }
        }
        if {!$covered} {
            error [format "macros: the channel from %.2f to %.2f um lies over no bank of the other row" [um $a1] [um $b0]]
        }
    }
}

# Record row: run tables west for the vertical search, the fifth pair, and
# edge records east for the area unit, every pin edge facing its own channel
set record_top [expr {[snap_down $south_y $track_pitch 0.0] - $macros(bank_to_record)}]
set row_width $pair_width
foreach inst [concat $run_tables $records] {
    set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]] + $macros(record_channel)}]
}
if {$row_width > $east - $west} {
    error [format "macros: the record row needs %.2f um, %.2f um given" $row_width [expr {$east - $west}]]
}
set x [expr {($west + $east - $row_width) / 2}]
foreach inst $run_tables {
    set x [expr {$x + $macros(record_channel)}]
    set x [put_macro $inst $x [expr {$record_top - [um [[$inst getMaster] getHeight]]}] R0]
}
set x [put_pair [lindex $banks 8] [lindex $banks 9] $x [expr {$record_top - $bank_height}] 1]
foreach inst $records {
    set x [expr {$x + $macros(record_channel)}]
    set x [put_macro $inst $x [expr {$record_top - [um [[$inst getMaster] getHeight]]}] R0]
}

# Check that the macros lie in the core apart from each other
set placed [concat $banks $run_tables $records]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box xMax] > [$core_box xMax] ||
        [$box yMin] < [$core_box yMin] || [$box yMax] > [$core_box yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} { continue }
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
            [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}

flow_figures [list crossing_strip [format %.3f $strip] record_row_width [format %.3f $row_width]]
flow_save
