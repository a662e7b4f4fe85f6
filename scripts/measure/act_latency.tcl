# Activation latency, traced in the netlists: register stages from the west
# pins to the segment queue of every tile

set root [file normalize [file join [file dirname [info script]] ../..]]
set tile_netlist $::env(MEASURE_TILE_NETLIST)
set cluster_netlist $::env(MEASURE_CLUSTER_NETLIST)
set key measure_act_latency
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path [list $tile_netlist $cluster_netlist $lib_folder/fakeram_256x128.lib] {
    if {![file exists $path]} {
        puts "FAIL $key: missing $path"
        exit 1
    }
}

foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty $lib_folder/asap7sc7p5t_${part}_${flavour}_SS_nldm_$release
    }
}
read_liberty $lib_folder/fakeram_256x128.lib
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design mxu_cluster
read_sdc $root/constraints/mxu_cluster.func.sdc

# Stages
# From each traced pin the timer's paths lead to the registers that it
# feeds. Those that are not yet a queue entry are followed one stage on.
# Tile flops are named after the RTL (u_act, g_entry), whatever their
# hierarchy separator.
set queue_pattern {*u_act?g_entry*}
set limit 4
set pins {act_data[0] act_data[70] act_data[127] act_scale[5] act_first act_pass}
set worst 0
set tiles_reached {}
foreach port $pins {
    set frontier [get_ports $port]
    set reached [dict create]
    for {set stage 1} {$stage <= $limit + 2 && [llength $frontier]} {incr stage} {
        set paths [find_timing_paths -from $frontier -path_delay max -group_path_count 4000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set next {}
        foreach path $paths {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[string match $queue_pattern $name]} {
                regexp {g_tile\[(\d)\]} $name -> tile
                if {![dict exists $reached $tile]} {
                    dict set reached $tile $stage
                }
            } elseif {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
                lappend next $cell
            }
        }
        set frontier [lsort -unique $next]
        if {[dict size $reached] == 8} break
    }
    set stages [lmap tile {0 1 2 3 4 5 6 7} {expr {[dict exists $reached $tile] ? [dict get $reached $tile] : "none"}}]
    puts "$port: stages to the queue of tiles 0 to 7: $stages"
    foreach value $stages {
        if {$value eq "none"} {
            set worst none
        } elseif {$worst ne "none" && $value > $worst} {
            set worst $value
        }
    }
}

if {$worst eq "none"} {
    puts "FAIL $key: the queue of some tile is not reached within [expr {$limit + 2}] register stages"
    exit 1
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts "$verdict $key: $worst cycles (register stages from the west pins to every tile's segment queue; at most $limit)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
