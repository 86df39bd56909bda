# Floorplan

source [file join [file dirname [info script]] settings.tcl]
flow_start floorplan
set clock_tree_built 0

# Read the netlist
flow_read_lefs
flow_read_libraries
read_verilog [flow_input NETLIST]
link_design $design
flow_read_sdc
flow_set_rc

# Sum the synthesized cells and the macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
flow_note [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size a square core for the target utilization
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::platform(SITE)]
    if {$found ne "NULL"} { set site $found }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
if {abs($row_height / $site_width - round($row_height / $site_width)) > 1e-6} {
    error "floorplan: row height $row_height is no whole number of sites"
}
# A grade that keeps a released outline gives its rows instead
if {[info exists floorplan(core_rows)]} {
    set side [expr {$floorplan(core_rows) * $row_height}]
    flow_note "core of $floorplan(core_rows) rows, as released"
} else {
    set side [expr {sqrt(($cell_area + $macro_area) / $floorplan(utilization))}]
    set side [expr {round($side / $row_height) * $row_height}]
}

set margin $floorplan(core_margin)
set die [expr {$side + 2 * $margin}]
flow_note [format "core %.3f um square, die %.3f um" $side $die]

# Lay out rows and tracks
initialize_floorplan -die_area "0 0 $die $die" \
    -core_area "$margin $margin [expr {$margin + $side}] [expr {$margin + $side}]" \
    -site $::platform(SITE)
source $::platform(MAKE_TRACKS)

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]
flow_figures [list synth_cell_area [format %.1f $cell_area] floorplan_utilization [format %.2f $utilization]]
flow_save
