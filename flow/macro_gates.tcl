# Macro clock leads and gate enables

source [file join [file dirname [info script]] settings.tcl]
flow_start macro_gates
flow_open final 1
flow_read_spef [file join $build final $design.spef]

set block [ord::get_db_block]
set report [open [file join $stage_dir macro_gates.txt] w]
puts $report "routed database $build/final/$design.odb with its extracted wires"

# Mean register arrival of the core clock at each corner
set mean [dict create]
foreach corner {slow fast} {
    dict set mean $corner [mean_arrival [register_arrivals $corner] clk_core]
}
puts $report [format "mean register arrival of clk_core: %.1f ps at SS, %.1f ps at FF" \
    [dict get $mean slow] [dict get $mean fast]]

# Lead of each macro clock pin on the registers, and the gate that drives it
puts $report ""
puts $report [format "%-48s %-5s %-58s %8s %8s %8s" macro pin gate "lead SS" "lead FF" "gate SS"]
set gates {}
foreach inst [lsort -command by_index [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]] {
    foreach iterm [[$block findInst $inst] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || ![string match *clk [$mterm getName]]} { continue }
        set pin [sta::db_to_sta_pin $iterm]
        set gate "-"
        set gate_delay 0.0
        foreach driver [signal_iterms [$iterm getNet] OUTPUT] {
            if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [[$driver getInst] getName]
                lappend gates $gate
                set gate_delay [expr {[lindex [early_arrival $pin slow] 1] -
                    [lindex [early_arrival [get_pins "$gate/CLK"] slow] 1]}]
            }
        }
        set leads {}
        foreach corner {slow fast} {
            lappend leads [expr {[dict get $mean $corner] - [lindex [early_arrival $pin $corner] 1]}]
        }
        puts $report [format "%-48s %-5s %-58s %8.1f %8.1f %8.1f" $inst [$mterm getName] $gate {*}$leads $gate_delay]
    }
}

# Setup of each gate's enable at SS and hold at FF
puts $report ""
puts $report [format "%-58s %14s %13s" gate "setup SS (ps)" "hold FF (ps)"]
foreach gate $gates {
    set enable [get_pins "$gate/ENA"]
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set paths [find_timing_paths -to $enable -path_delay $delay -corner $corner]
        lappend slacks [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "nan"}]
    }
    puts $report [format "%-58s %14.1f %13.1f" $gate {*}$slacks]
}
close $report
flow_note "macro leads and gate enables in [file join $stage_dir macro_gates.txt]"
