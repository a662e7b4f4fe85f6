# Hold buffers of a routed database, counted by the kind of path they delay

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set key measure_hold_buffers
proc fail {message} {
    puts "FAIL $::key: $message"
    exit 1
}

set root [file normalize [file join [file dirname [info script]] ../..]]
set odb [setting MEASURE_ODB ""]
if {$odb eq ""} {
    fail "MEASURE_ODB is not set"
}
set spef [setting MEASURE_SPEF [file rootname $odb].spef]
set sdc [setting MEASURE_SDC $root/constraints/mxu_tile.func.sdc]
set corner [setting MEASURE_CORNER fast]
if {![dict exists {slow SS fast FF} $corner]} {
    fail "MEASURE_CORNER is $corner, not slow or fast"
}
set corner_code [dict get {slow SS fast FF} $corner]

# Inputs
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach flavour {RVT LVT SLVT} {
        lappend libs $lib_folder/asap7sc7p5t_${part}_${flavour}_${corner_code}_nldm_$release
    }
}
lappend libs $lib_folder/fakeram_256x128.lib
foreach path [concat $libs [list $odb $spef $sdc]] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_db $odb

# Hold buffers
# The resizer names every hold buffer it inserts holdN, inside the module
# of the net it splits.
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|/)hold\d+$} $name] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $name
    }
}
if {[llength $buffers] == 0} {
    fail "no hold buffers in $odb"
}
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr cells
    }
}

# Timing
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Netlist tracing
# A hold buffer delays every load behind it, through any buffers or
# inverters that follow, and the path it delays starts behind the buffers
# and inverters ahead of it.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend nets [output_net $inst]
            } else {
                lappend found [list $iterm [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

proc source_ahead {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        if {![is_repeater $driver]} {
            return [[$driver getMaster] getName]
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return none
}

# Classes
# A buffer takes the first class that one of its loads fits, in the order
# below, and otherwise goes by the start of its path.
set classes {sram_in gate_enable port_out scan port_in sram_out other}
set labels {
    sram_in "into an SRAM input"
    gate_enable "clock-gate enable"
    port_out "to an output port"
    scan "scan input (SI)"
    port_in "from an input port"
    sram_out "from an SRAM output"
    other "other register inputs"
}
foreach class $classes {
    dict set count $class 0
    dict set endpoints $class {}
    dict set skew $class 0.0
    dict set timed $class 0
}
set other_units {}
set mixed {}
set untimed 0

foreach name $buffers {
    set inst [$block findInst $name]
    set loads [loads_behind [output_net $inst]]
    set kinds {}
    set pins {}
    foreach load $loads {
        lassign $load iterm pin
        if {$iterm eq "port"} {
            lappend kinds port_out
            lappend pins $pin
            continue
        }
        set load_inst [$iterm getInst]
        set master [[$load_inst getMaster] getName]
        if {[string match fakeram* $master]} {
            lappend kinds sram_in
        } elseif {[string match ICG* $master] && $pin eq "ENA"} {
            lappend kinds gate_enable
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
            lappend kinds scan
        } else {
            lappend kinds data
        }
        lappend pins [$load_inst getName]/$pin
    }
    if {[llength $loads] == 0} {
        fail "$name drives no load"
    }
    set kind_set [lsort -unique $kinds]
    if {[llength $kind_set] > 1} {
        dict incr mixed [join $kind_set " and "]
    }
    set class ""
    foreach candidate {sram_in gate_enable port_out scan} {
        if {$candidate in $kinds} {
            set class $candidate
            break
        }
    }
    if {$class eq ""} {
        set source [source_ahead [[$inst findITerm A] getNet]]
        if {$source eq "port"} {
            set class port_in
        } elseif {[string match fakeram* $source]} {
            set class sram_out
        } else {
            set class other
            set unit "tile level"
            set load_name [file dirname [lindex $pins 0]]
            if {[string first / $load_name] > 0} {
                regexp {^([^/.]+)} $load_name -> unit
            }
            dict incr other_units [string map {\\ {}} $unit]
        }
    }
    dict incr count $class
    set own_kind [expr {$class in {sram_in gate_enable port_out scan} ? $class : "data"}]
    foreach kind $kinds pin $pins {
        if {$kind eq $own_kind} {
            dict lappend endpoints $class $pin
        }
    }

    # Capture clock minus launch clock on the worst hold path through it
    set path [find_timing_paths -through [get_pins $name/A] -path_delay min]
    if {[llength $path] == 0} {
        incr untimed
        continue
    }
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    dict set skew $class [expr {[dict get $skew $class] + $capture - $launch}]
    dict incr timed $class
}

# Table
set total [llength $buffers]
puts [format "hold buffers in %s: %d of %d cells (%.1f%%); clock skew at the %s corner" \
    [file tail $odb] $total $cells [expr {100.0 * $total / $cells}] $corner]
puts [format "%-24s %8s %7s %10s %15s" class buffers share endpoints "capture-launch"]
foreach class $classes {
    set buffer_count [dict get $count $class]
    if {$buffer_count == 0} continue
    set served [llength [lsort -unique [dict get $endpoints $class]]]
    set paths [dict get $timed $class]
    set mean_skew [expr {$paths ? [format "%.1f ps" [expr {[dict get $skew $class] / $paths}]] : "-"}]
    puts [format "%-24s %8d %6.1f%% %10d %15s" [dict get $labels $class] $buffer_count \
        [expr {100.0 * $buffer_count / $total}] $served $mean_skew]
}
if {[dict size $mixed]} {
    puts "buffers whose loads are of more than one kind:"
    foreach {kinds number} [lsort -stride 2 -index 1 -integer -decreasing $mixed] {
        puts [format "  %-22s %6d" $kinds $number]
    }
}
if {[dict size $other_units]} {
    puts "other, by unit of the first load:"
    foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing $other_units] {
        puts [format "  %-22s %6d" $unit $number]
    }
}

if {$untimed} {
    fail "$untimed hold buffers lie on no timed hold path"
}
puts "PASS $key: $total hold buffers classified"
