# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
flow_start scan_swap
flow_open pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# Mark the crossing flops. The west stage takes the strong scan flop for the
# long wire, and the east stage, which drives only its port buffer, the
# smallest, because the L2 clock runs in every cycle.
set crossing_flops [dict create]
foreach bit [crossing_bits] {
    lassign $bit index west west_buffers first second
    dict set crossing_flops [$first getName] $crossing(flop)
    dict set crossing_flops [$second getName] $crossing(east_flop)
}
flow_note "[dict size $crossing_flops] crossing flops"

# Replace each plain flop by its scan twin under the same name
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]Q[N]?x\d+)_ASAP7_75t_([RL])$} $master_name -> kind flavour]} { continue }
    if {[dict exists $crossing_flops [$inst getName]]} {
        set scan_name [dict get $crossing_flops [$inst getName]]
    } elseif {[dict exists $scan(swap) $kind]} {
        set scan_name "[dict get $scan(swap) $kind]_ASAP7_75t_$flavour"
    } else {
        dict incr kept $master_name
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no cell $scan_name"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped "$master_name -> $scan_name"
}

global_connect

dict for {pair count} $swapped {
    flow_note "swapped $count: $pair"
}
# A flop with a Q output has no scan twin here; synthesis must not use one.
dict for {master_name count} $kept {
    error "scan_swap: $count $master_name flops have no scan twin"
}

flow_figures [list scan_flops [tcl::mathop::+ 0 {*}[dict values $swapped]]]
flow_save
