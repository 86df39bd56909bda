# Pin placement

source [file join [file dirname [info script]] settings.tcl]
flow_start pins
flow_open macros

set block [ord::get_db_block]
set die [$block getDieArea]
set core_box [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core_box xMin]]
set core_x1 [um [$core_box xMax]]
set core_y0 [um [$core_box yMin]]
set rows [$block getRows]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set row_count [expr {round(([um [$core_box yMax]] - $core_y0) / $row_height)}]

proc track_pitch {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    return [um [$layer getPitch]]
}

# Snap a coordinate to the nearest track of a layer
proc on_track {layer_name value axis} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [dbu $value]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    return [um $best]
}

set placed_pins {}
proc put_pin {name layer x y} {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pins: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend ::placed_pins $name
}

proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {$bits eq {}} {
        error "pins: no bus $name"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# Spread pins along a horizontal edge from x0 to x1, at least min_tracks apart
proc spread {names layer x0 x1 y} {
    set track [track_pitch $layer]
    set count [llength $names]
    set pitch [expr {floor(($x1 - $x0) / $count / $track) * $track}]
    if {$pitch < $::pins(min_tracks) * $track} {
        error [format "pins: %d pins need %.2f um, %.2f um given" $count \
            [expr {$count * $::pins(min_tracks) * $track}] [expr {$x1 - $x0}]]
    }
    set x [expr {$x0 + $pitch / 2}]
    foreach name $names {
        put_pin $name $layer [on_track $layer $x x] $y
        set x [expr {$x + $pitch}]
    }
    return $pitch
}

# West and east: L2 bus bits in rows, data then control, bit i of both sides at one height
set west [concat [bus l2_w_data] [bus l2_w_ctrl]]
set east [concat [bus l2_e_data] [bus l2_e_ctrl]]
if {[llength $west] != [llength $east]} {
    error "pins: [llength $west] west bits and [llength $east] east bits"
}
set bit_count [llength $west]
foreach west_name $west east_name $east index [lsearch -all $west *] {
    set row [crossing_row $index $bit_count $row_count]
    set y [on_track $pins(crossing_layer) [expr {$core_y0 + ($row + 0.5) * $row_height}] y]
    put_pin $west_name $pins(crossing_layer) 0 $y
    put_pin $east_name $pins(crossing_layer) $die_x1 $y
}
set gap_row [expr {[crossing_row [expr {$bit_count / 2}] $bit_count $row_count] - $pins(crossing_gap_rows) / 2}]
put_pin clk_l2 $pins(hor_layer) 0 [on_track $pins(hor_layer) [expr {$core_y0 + $gap_row * $row_height}] y]
flow_note [format "L2 bus: %d bits a side from %.3f to %.3f um" $bit_count \
    [expr {$core_y0 + [crossing_row 0 $bit_count $row_count] * $row_height}] \
    [expr {$core_y0 + ([crossing_row [expr {$bit_count - 1}] $bit_count $row_count] + 1) * $row_height}]]

# South: pixel input west half, pixel output east half, core clock and reset between
set middle [expr {$die_x1 / 2}]
set layer $pins(ver_layer)
set gap [expr {4 * [track_pitch $layer]}]
set input_side [concat [bus pix_in_tdata] pix_in_tvalid pix_in_tlast pix_in_tuser pix_in_tready]
set output_side [concat pix_out_tready pix_out_tvalid pix_out_tlast pix_out_tuser [bus pix_out_tdata]]
set pitch_in [spread $input_side $layer $core_x0 [expr {$middle - 2 * $gap}] 0]
set pitch_out [spread $output_side $layer [expr {$middle + 2 * $gap}] $core_x1 0]
put_pin clk_core $layer [on_track $layer [expr {$middle - $gap / 2}] x] 0
put_pin rst_core_n $layer [on_track $layer [expr {$middle + $gap / 2}] x] 0
flow_note [format "south: pixel pins %.3f and %.3f um apart" $pitch_in $pitch_out]

# North: register port at the centre with its clock and reset, test ports outside it
set north [concat [bus scan_in] scan_en test_mode cfg_req cfg_we [bus cfg_addr] [bus cfg_wdata] \
    clk_cfg rst_cfg_n cfg_ack [bus cfg_rdata] cfg_irq [bus scan_out]]
set span [expr {[llength $north] * $pins(north_pitch)}]
spread $north $layer [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] $die_y1

# Every port must have a designed place
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[lsearch -exact $placed_pins $name] < 0} {
        error "pins: port $name has no place in the pin plan"
    }
}

flow_figures [list pins [llength $placed_pins] south_pitch_in $pitch_in south_pitch_out $pitch_out]
flow_save
