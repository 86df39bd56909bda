# Gourdon-MLAA scan shift mode

# Speed grade
# The core clock's period and setup uncertainty (3% of the period), and the
# lead of the macro clock that the constraints model before the tree, in ps.
# A grade's build and sign-off configuration set them as variables; where
# none is set they are those of the 1.05 GHz grade.
foreach {grade_name grade_default} {CORE_PERIOD_PS 952 CORE_UNCERTAINTY_PS 28.6 MACRO_LEAD_PS 60 MACRO_GATE_PS 40} {
    if {[info exists $grade_name]} {
        continue
    } elseif {[info exists ::env($grade_name)] && $::env($grade_name) ne ""} {
        set $grade_name $::env($grade_name)
    } else {
        set $grade_name $grade_default
    }
}

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_l2 -period 10000 [get_ports clk_l2]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Early macro clock
# Until the tree is built, the macros' clock pins are taken early by the
# grade's lead, as their own branch will clock them, so that synthesis and
# placement work to the shorter budget from a flop into a macro. After the
# tree the branch gives it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set macro_cells [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
    set macro_clock_pins [get_pins -of_objects $macro_cells -filter "direction == input && name =~ *clk"]
    set_clock_latency -$MACRO_LEAD_PS $macro_clock_pins

    # A macro's clock gate stands on its branch just ahead of the macro, so
    # its clock pin is taken earlier again by the gate's own delay.
    set macro_gate_clock_pins {}
    foreach net [get_nets -of_objects $macro_clock_pins] {
        foreach gate [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"] -filter "ref_name =~ ICG*"] {
            lappend macro_gate_clock_pins [get_pins -of_objects $gate -filter "name == CLK"]
        }
    }
    if {[llength $macro_gate_clock_pins]} {
        set_clock_latency -[expr {$MACRO_LEAD_PS + $MACRO_GATE_PS}] $macro_gate_clock_pins
    }
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]

# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open in this mode.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Every port has 4 ns each way, against the clock of its interface or chain
set core [at_mean_arrival clk_core]
set l2 [at_mean_arrival clk_l2]
set cfg [at_mean_arrival clk_cfg]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain <= 12} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Pixel streams and core chains on clk_core
set core_inputs [concat [get_ports pix_* -filter "direction == input"] [get_ports {scan_en test_mode}] $core_scan_in]
set core_outputs [concat [get_ports pix_* -filter "direction == output"] $core_scan_out]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# L2 return bus and crossing chains on clk_l2
set l2_inputs [get_ports {l2_w_data* l2_w_ctrl* scan_in[13] scan_in[14]}]
set l2_outputs [get_ports {l2_e_data* l2_e_ctrl* scan_out[13] scan_out[14]}]
set_input_delay {*}$l2 -max 4000 $l2_inputs
set_input_delay {*}$l2 -min 0 $l2_inputs
set_output_delay {*}$l2 -max 4000 $l2_outputs
set_output_delay {*}$l2 -min 0 $l2_outputs

# Register port and its chain on clk_cfg
set cfg_inputs [concat [get_ports cfg_* -filter "direction == input"] [get_ports {scan_in[15]}]]
set cfg_outputs [concat [get_ports cfg_* -filter "direction == output"] [get_ports {scan_out[15]}]]
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# Resets
# The resets are asserted asynchronously, so their setup is bounded by one
# clk_core period and their hold is not checked.
set_max_delay $CORE_PERIOD_PS -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Settings and status crossings
# Settings cross from clk_cfg to clk_core, held stable by the handshake, so the
# crossing is bounded by one clk_core period in place of a clock relation.
set_max_delay $CORE_PERIOD_PS -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The handshake holds the settings, so no hold check applies across.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Status, acknowledge and the strip-done toggle cross from clk_core to clk_cfg
# through synchronizers, bounded by one clk_core period.
set_max_delay $CORE_PERIOD_PS -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The synchronizers take the data at any phase, so no hold check applies across.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
