# Flat timing of the cluster with the eight tiles as netlists, one mode and corner a session

set root [file normalize [file join [file dirname [info script]] ../..]]
set signoff $root/build/signoff

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set corner_code [dict get {slow SS fast FF} $corner]
set tile_netlist [setting FLAT_TILE_NETLIST $signoff/mxu_tile/layout/final.v]
set cluster_netlist [setting FLAT_CLUSTER_NETLIST $signoff/mxu_cluster/layout/final.v]
set tile_spef [setting FLAT_TILE_SPEF $signoff/mxu_tile/parasitics/$corner_code.spef]
set cluster_spef [setting FLAT_CLUSTER_SPEF $signoff/mxu_cluster/parasitics/$corner_code.spef]
set sdc $root/constraints/mxu_cluster.$mode.sdc
set out [setting FLAT_OUT $root/build/verify/flat_timing]
file mkdir $out
set stem $out/${mode}_$corner

proc fail {message} {
    puts "FAIL verify_flat_timing $::mode $::corner: $message"
    exit 1
}

# Inputs
# FLAT_*_SPEF=none times without parasitics, for the placed netlists
# before any extraction exists.
set inputs [list $tile_netlist $cluster_netlist $sdc $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
foreach spef [list $tile_spef $cluster_spef] {
    if {$spef ne "none"} {
        lappend inputs $spef
    }
}
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The releases that sign-off reads; the kit ships a second SIMPLE RVT FF.
set libs {}
foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach flavour {RVT LVT SLVT} {
        set path $lib_folder/asap7sc7p5t_${part}_${flavour}_${corner_code}_nldm_$release
        if {![file exists $path]} {
            fail "missing $path"
        }
        lappend libs $path
    }
}
lappend libs $lib_folder/fakeram_256x128.lib
foreach path $inputs {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design mxu_cluster

# Tiles and their parasitics
set tiles [get_cells -filter "ref_name == mxu_tile" *]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] instances of mxu_tile in $cluster_netlist"
}
if {$cluster_spef ne "none"} {
    read_spef $cluster_spef
}
if {$tile_spef ne "none"} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
}

# Constraints
# Port budgets count from the mean clock arrival at the top's own registers,
# as in sign-off, which reads the tiles as macros. The gates that clock the
# tiles are disabled while the SDC is read, or the mean takes in the tiles'
# registers and picks a reference register inside a tile, whose wider
# early-to-late spread cost 21 ps of hold at the west inputs.
set clock_stops {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk_core"} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend clock_stops [get_cells -of_objects $driver]
        }
    }
}
if {[llength $clock_stops] != [llength $tiles]} {
    fail "[llength $clock_stops] cells drive the clock pins of [llength $tiles] tiles"
}
set_disable_timing $clock_stops
set ::clock_tree_built 1
read_sdc $sdc
unset_disable_timing $clock_stops

# The tile's SDC derates its SRAM, which has a typical view only, by 10%.
# Flat timing reads only the top's SDC, so the derate is set here again.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Clock gates held open
# An ICG whose ENA or SE is held at 1 makes its conditional CLK to GCLK arc
# true, and OpenSTA then drops the default arc, which is the only one with a
# rising edge. In shift mode test_mode holds the clock-stop gates open and
# scan_en the tiles' own gates, so no register of a tile would be clocked.
# Such a pin is set to X instead, which keeps every arc of the gate.
set held_open {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held_open $pin
        }
    }
}
if {[llength $held_open]} {
    suppress_msg 1521
    set_logic_dc $held_open
}

# Registers of the tiles
# Every register and SRAM in the tiles takes the rising edge. A gate that
# passes only the falling edge still leaves the clock on the pin, so the
# rising arrival is what is checked.
set tile_names {}
foreach tile $tiles {
    dict set tile_names [get_full_name $tile] 1
}
set unclocked 0
set tile_registers 0
foreach pin [all_registers -clock_pins] {
    set path [split [get_full_name $pin] /]
    if {[llength $path] < 3 || ![dict exists $tile_names [lindex $path 0]]} continue
    incr tile_registers
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        incr unclocked
    }
}
if {$unclocked} {
    fail "$unclocked of $tile_registers registers in the tiles get no rising clock edge"
}

set report [open $stem.rpt w]
puts $report "flat timing, mode $mode, corner $corner"
puts $report "netlists: $cluster_netlist, $tile_netlist"
puts $report "parasitics: $cluster_spef, $tile_spef (each of [llength $tiles] tiles)"
puts $report "clock gate pins held open and set to X: [llength $held_open]"

# Totals
set found {}
foreach {kind delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
        fail "no $kind paths in mode $mode at the $corner corner"
    }
    dict set found $kind [list $worst $total]
    set line [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $kind $worst $total]
    puts $report $line
    puts "flat $mode $corner: $line"
}

# Endpoints timed inside the tiles
set timed 0
set endpoints 0
foreach pin [all_registers -data_pins] {
    set path [split [get_full_name $pin] /]
    if {[llength $path] < 3 || ![dict exists $tile_names [lindex $path 0]]} continue
    incr endpoints
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr timed
    }
}
set line "tile registers clocked $tile_registers, data pins timed $timed of $endpoints"
puts $report $line
puts "flat $mode $corner: $line"
if {!$timed} {
    close $report
    fail "no endpoint inside the tiles is timed in mode $mode at the $corner corner"
}

# Worst endpoints anywhere
foreach delay {max min} {
    puts $report "\n[dict get {max setup min hold} $delay], worst endpoints"
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    puts $report [sta::redirect_string_end]
}

# Paths across the tile boundary
# Into a tile through its input pins, and out of it through its outputs,
# each with the five worst endpoints.
set boundary_in {}
set boundary_out {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        set name [get_full_name $pin]
        if {[regexp {/(clk_core)$} $name]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend boundary_in $pin
        } else {
            lappend boundary_out $pin
        }
    }
}
foreach {label pins} [list "into the tiles" $boundary_in "out of the tiles" $boundary_out] {
    foreach delay {max min} {
        set kind [dict get {max setup min hold} $delay]
        puts $report "\n$kind, paths $label"
        sta::redirect_string_begin
        report_checks -path_delay $delay -through $pins -group_path_count 5 -endpoint_path_count 1 \
            -format end -digits 1
        report_checks -path_delay $delay -through $pins -digits 1 -fields {fanout cap slew}
        set text [sta::redirect_string_end]
        if {![regexp {slack} $text]} {
            close $report
            fail "no $kind path $label in mode $mode at the $corner corner"
        }
        puts $report $text
        if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
            puts [format "flat %s %s: %-5s worst path %s: %s ps" $mode $corner $kind $label $slack]
        }
    }
}
close $report

set verdict PASS
foreach kind {setup hold} {
    if {[lindex [dict get $found $kind] 0] < 0} {
        set verdict FAIL
    }
}
puts "$verdict verify_flat_timing $mode $corner: report $stem.rpt"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
