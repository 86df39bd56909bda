# Power grid and taps

source [file join [file dirname [info script]] settings.tcl]
flow_start pdn
flow_open pins

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $pdn(tap_cell)]

# Cut the rows at the macro keep-outs and place taps
tapcell -distance $pdn(tap_distance) -tapcell_master $pdn(tap_cell) -endcap_master $pdn(tap_cell) \
    -halo_width_x $macros(halo) -halo_width_y $macros(halo)

# Give every row piece that got no tap one at each end. Pieces beside a
# macro that are narrower than the tap step can come out bare, and their
# cells would then lie too far from a tap.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} { continue }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set added 0
set tap_width [$tap_master getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach span [dict get $taps_by_row [$box yMin]] {
            lassign $span x0 x1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} { set covered 1 }
        }
    }
    if {$covered} { continue }
    if {[$box dx] < $tap_width} {
        odb::dbRow_destroy $row
        continue
    }
    set ends [list [$box xMin] [expr {[$box xMax] - $tap_width}]]
    foreach x [lsort -unique -integer $ends] {
        set tap [odb::dbInst_create $block $tap_master "TAP_EXTRA_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
flow_note "$added taps added in row pieces that tapcell left bare"

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 joined by via stacks to M9 straps. Horizontal M8
# straps are kept off the rows: a strap over a row would cut the rails of
# the other net below it off from every via stack along their length.
lassign $pdn(top_layers) lower_top upper_top
define_pdn_grid -name core_grid -voltage_domains CORE -pins $upper_top -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $pdn(rail_width) -followpins

# Keep the M9 pairs clear of the crossing strips at both core edges and
# centre them between, so that the strips' short rails get straps of their
# own. The pitch is set so that every row piece of a bank channel is
# crossed by straps of both nets.
set core_width [um [[$block getCoreArea] dx]]
set pair_width [expr {2 * $pdn(upper_width) + $pdn(upper_spacing)}]
set edge_clear [expr {[crossing_strip_width] + $macros(halo) + $pdn(upper_spacing)}]
set span [expr {$core_width - 2 * $edge_clear - $pair_width}]
set pairs [expr {int(floor($span / $pdn(upper_pitch))) + 1}]
set offset [expr {$edge_clear + ($span - ($pairs - 1) * $pdn(upper_pitch)) / 2}]
add_pdn_stripe -grid core_grid -layer $upper_top -width $pdn(upper_width) -spacing $pdn(upper_spacing) \
    -pitch $pdn(upper_pitch) -offset $offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers [list M2 $upper_top] -cut_pitch $pdn(stack_cut_pitch) -max_columns 2

# Close the mesh with M8 straps over the macros, and reach their M4 supply
# pins from M9 by via stacks
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
    -cells [list $macros(bank) $macros(record)] -halo $macros(halo)
add_pdn_stripe -grid macro_grid -layer $lower_top -width $pdn(lower_width) -spacing $pdn(lower_spacing) \
    -pitch $pdn(lower_pitch) -offset $pdn(lower_offset)
add_pdn_connect -grid macro_grid -layers $pdn(top_layers) -cut_pitch $pdn(mesh_cut_pitch)
add_pdn_connect -grid macro_grid -layers [list M4 $upper_top] -cut_pitch $pdn(stack_cut_pitch) -max_columns 2

# The run-table macros are narrow and draw the most current for their
# size, so only one M9 pair crosses each. M5 straps across their M4 pins
# carry the current to every M8 strap over the macro instead.
define_pdn_grid -name run_table_grid -voltage_domains CORE -macro -cells $macros(run_table) -halo $macros(halo)
add_pdn_stripe -grid run_table_grid -layer M5 -width $pdn(run_table_width) -spacing $pdn(run_table_spacing) \
    -pitch $pdn(run_table_pitch) -offset $pdn(run_table_offset)
add_pdn_stripe -grid run_table_grid -layer $lower_top -width $pdn(lower_width) -spacing $pdn(lower_spacing) \
    -pitch $pdn(lower_pitch) -offset $pdn(lower_offset)
add_pdn_connect -grid run_table_grid -layers {M4 M5}
# M6 is a horizontal layer whose shapes may be at most 0.64 um tall, so the
# stacks under the 1.6 um M8 straps are held to a few rows of cuts
add_pdn_connect -grid run_table_grid -layers [list M5 $lower_top] -cut_pitch $pdn(stack_cut_pitch) \
    -max_rows $pdn(run_table_stack_rows)
add_pdn_connect -grid run_table_grid -layers $pdn(top_layers) -cut_pitch $pdn(mesh_cut_pitch)

pdngen

# Thin the M6 pads of the via stacks to the width of a wire. The grid
# builder pads them to 0.054 um, which holds M6 wires 0.072 um away and in
# most rows leaves the L2 crossing no straight track past the stacks.
set m6 [[ord::get_db_tech] findLayer M6]
set thin_vias [dict create]
set thinned 0

# The crossing passes no run-table macro, so the stacks of its M5 straps
# keep their pads
set run_table_boxes {}
foreach inst [instances_of $macros(run_table)] {
    set box [$inst getBBox]
    set halo [dbu $macros(halo)]
    lappend run_table_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc over_run_table {x y} {
    foreach box $::run_table_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Thinned fills keep the layer's least area, with a margin for the grid
set least_length [expr {2 * int(ceil([$m6 getArea] / [$m6 getWidth] / 2.0)) + [$m6 getWidth] / 4}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [$via getTopLayer] ne $m6} { continue }
                if {[over_run_table {*}[$box getViaXY]]} { continue }
                set name [$via getName]
                if {![dict exists $thin_vias $name]} {
                    set thin [odb::dbVia_create $block "${name}_thin"]
                    set cut_box ""
                    foreach shape [$via getBoxes] {
                        if {[[$shape getTechLayer] getType] eq "CUT"} { set cut_box $shape }
                    }
                    foreach shape [$via getBoxes] {
                        set y0 [$shape yMin]
                        set y1 [$shape yMax]
                        if {[$shape getTechLayer] eq $m6} {
                            set y0 [$cut_box yMin]
                            set y1 [$cut_box yMax]
                        }
                        odb::dbBox_create $thin [$shape getTechLayer] [$shape xMin] $y0 [$shape xMax] $y1
                    }
                    dict set thin_vias $name $thin
                }
                lassign [$box getViaXY] x y
                odb::dbSBox_create $swire [dict get $thin_vias $name] $x $y [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr thinned
            } elseif {[$box getTechLayer] eq $m6 && [$box getDY] > [$m6 getWidth]
                      && ![over_run_table [$box xCenter] [$box yCenter]]} {
                set half_width [expr {[$m6 getWidth] / 2}]
                set half_length [expr {max([$box getDX], $least_length) / 2}]
                odb::dbSBox_create $swire $m6 [expr {[$box xCenter] - $half_length}] [expr {[$box yCenter] - $half_width}] \
                    [expr {[$box xCenter] + $half_length}] [expr {[$box yCenter] + $half_width}] [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr thinned
            }
        }
    }
}
flow_note "$thinned M6 pads thinned"

# Take out the stacks over macros that stand in the way of a crossing
# track. Each macro keeps its other stacks, and the vias of the M8 and M9
# mesh stay.
set removed [dict create]
foreach item [crossing_tracks] {
    foreach stack [lindex $item 2] {
        dict set removed $stack 1
    }
}
set taken 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set key [$box getViaXY]
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBBox] dy] > [dbu 1.0]} { continue }
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set key [list [$box xCenter] [$box yCenter]]
            } else {
                continue
            }
            if {[dict exists $removed $key]} {
                odb::dbSBox_destroy $box
                incr taken
            }
        }
    }
}
flow_note "[dict size $removed] via stacks over macros taken out of the crossing tracks, $taken shapes"

# Check that no supply net is left without pins
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        error "pdn: $net_name has no pins"
    }
}

flow_figures [list taps_added $added rows [llength [$block getRows]] pads_thinned $thinned stacks_removed [dict size $removed]]
flow_save
