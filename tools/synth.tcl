# Gourdon-MLAA synthesis

lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
if {$top eq "" || $out_dir eq "" || $sdc eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES.."
}
file mkdir $out_dir
set_thread_count $threads
source build/platform/platform.tcl

# Read the slow corner, RVT ahead of LVT, macros last for their ns units
read_liberty {*}$::platform(LIB_SS)
read_liberty {*}$::platform(MACRO_LIB)
read_lef $::platform(TECH_LEF) {*}$::platform(SC_LEF) {*}$::platform(MACRO_LEF)

# Bar cells the flow must not get from synthesis
# Every flop has to be a DFFHQN that the scan swap can replace with an SDFH,
# so DFFHQx4 and the flops without a scan twin are barred. Scan flops and
# clock gates come only from the RTL's wrappers and the scan swap. The
# fractional-drive cells are barred, as on the stock platform, for pin access.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQx4_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_*
    DHLx* DLLx* SDF* ICG*
}

# Bar the cells that a speed grade names besides
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Price LVT and keep a margin for layout
# An LVT cell is priced 30% over its RVT twin, in place of the default 4%,
# so that LVT goes only where a path needs it. Register paths are built 5%
# longer than the constraints give them, to leave the placer and the tree
# room for the estimate's error.
# A speed grade may set its own price and margin.
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.3}]
set derate [expr {[info exists ::env(SYNTH_DERATE)] ? $::env(SYNTH_DERATE) : 0.05}]
set_layout_estimate -figures [list leak_price $leak_price derate $derate]

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design and the functional constraints
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, also those held open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt

# Count the standard cells by threshold
set count(RVT) 0
set count(LVT) 0
set count(other) 0
set count(macro) 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R { incr count(RVT) }
        *_ASAP7_75t_L { incr count(LVT) }
        fakeram* - fakeregfile* { incr count(macro) }
        default { incr count(other) }
    }
}
set standard [expr {$count(RVT) + $count(LVT) + $count(other)}]
set report [open $out_dir/vt.txt w]
puts $report [format "%-10s %8s %7s" flavour cells share]
foreach flavour {RVT LVT other} {
    puts $report [format "%-10s %8d %6.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / max(1, $standard)}]]
}
puts $report [format "%-10s %8d" macros $count(macro)]
close $report
puts "synthesis: $standard standard cells, RVT $count(RVT), LVT $count(LVT), other $count(other), macros $count(macro)"

write_netlist $out_dir/$top.v
