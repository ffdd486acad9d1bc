# INPUTS
foreach variable {INPUT_ODB SPEF_FILE} {
    if {[info exists ::env($variable)] && ![file exists $::env($variable)]} {
        puts "hold_census: FAIL, no file $::env($variable) ($variable)"
        exit 2
    }
}
if {![info exists ::env(INPUT_ODB)]} {
    puts "hold_census: FAIL, INPUT_ODB is not set"
    exit 2
}

# The stages take their thread count from NUM_CORES, and the census keeps the command line's.
set ::env(NUM_CORES) [thread_count]
set ::clock_tree_built 1
source flow/load.tcl

# PARASITICS
if {[llength $corners] != 1} {
    puts "hold_census: FAIL, CORNERS must name one corner, not '$corners'"
    exit 2
}
set corner [lindex $corners 0]
if {[info exists ::env(SPEF_FILE)]} {
    read_spef -corner $corner $::env(SPEF_FILE)
    set wires "extracted ([file tail $::env(SPEF_FILE)])"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# HOLD BUFFERS
# The repair names every buffer that it inserts for hold hold<N>, under the hierarchy of its
# load, and the ECO does the same.
proc is_hold {inst} {
    regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && $direction eq "output"} {
            return $iterm
        }
        if {[$iterm isInputSignal] && $direction eq "input"} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "hold_census: no timing pin $name"
    }
    return $pin
}

set holds {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
    }
}
if {[llength $holds] == 0} {
    puts "hold_census: FAIL, no hold buffers in $::env(INPUT_ODB)"
    exit 2
}

# CLASSES
# A pin's class is taken from the worst hold path through the buffer and that pin. Scan pins
# and memory input pins are known without a search.
set classes {{scan inputs} {memory inputs} {memory read data} ports {functional logic}}

proc is_scan_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] in {SI SE}}
}

proc path_class {path} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end is_port]} {
        return ports
    }
    set end_iterm [sta::sta_to_db_pin $end]
    if {[is_scan_pin $end_iterm]} {
        return {scan inputs}
    }
    if {[[[$end_iterm getInst] getMaster] isBlock]} {
        return {memory inputs}
    }
    if {[get_property $start is_port]} {
        return ports
    }
    if {[[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} {
        return {memory read data}
    }
    return {functional logic}
}

proc load_class {head_output iterm} {
    if {[is_scan_pin $iterm]} {
        return {scan inputs}
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return {memory inputs}
    }

    # worst hold path
    set pin [sta_pin $iterm]
    if {[[[$iterm getInst] getMaster] isSequential]} {
        set paths [find_timing_paths -path_delay min -through $head_output -to $pin]
    } else {
        set paths [find_timing_paths -path_delay min -through $head_output -through $pin]
    }
    if {[llength $paths] == 0} {
        return {functional logic}
    }
    return [path_class [lindex $paths 0]]
}

# POWER
# The flow reads no workload, so every net that is not a clock toggles 0.1 times per cycle of
# the fastest clock. Propagated activity would leave the memories' outputs still.
set_power_activity -global -activity 0.1 -duty 0.5

# TREES
# A tree of buffers takes the first class, in table order, among the pins that it drives.
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene $corner]
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set power($class) 0.0
}

foreach head $holds {
    set input_net [[signal_pin $head input] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
        continue
    }
    set head_output [sta_pin [signal_pin $head output]]
    set tree {}
    set rank [llength $classes]
    set queue [list $head]
    while {[llength $queue]} {
        set queue [lassign $queue buffer]
        lappend tree $buffer
        set net [[signal_pin $buffer output] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            set rank [expr {min($rank, [lsearch -exact $classes ports])}]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_hold [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            } elseif {$rank > 0} {
                set rank [expr {min($rank, [lsearch -exact $classes [load_class $head_output $iterm]])}]
            }
        }
    }
    if {$rank == [llength $classes]} {
        error "hold_census: buffer [$head getName] drives nothing"
    }

    # sums per class
    set class [lindex $classes $rank]
    foreach buffer $tree {
        set master [$buffer getMaster]
        incr count($class)
        set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set figures [sta::instance_power [get_cells [$buffer getName]] $scene]
        set power($class) [expr {$power($class) + [lindex $figures 3]}]
    }
}

# TABLE
set total_count 0
set total_area 0.0
set total_power 0.0
puts "hold_census: $::env(INPUT_ODB)"
puts [format "%-18s %8s %10s %10s" class buffers "area um2" "power uW"]
foreach class $classes {
    puts [format "%-18s %8d %10.1f %10.1f" $class $count($class) $area($class) [expr {$power($class) * 1e6}]]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
    set total_power [expr {$total_power + $power($class)}]
}
puts [format "%-18s %8d %10.1f %10.1f" total $total_count $total_area [expr {$total_power * 1e6}]]
if {$total_count != [llength $holds]} {
    puts "hold_census: FAIL, [llength $holds] hold buffers but $total_count in trees"
    exit 2
}

# share of the design
set design_power [lindex [sta::design_power $scene] 3]
puts [format "power at %s, wires %s, activity 0.1 per clk cycle, design %.1f mW, hold buffers %.2f%%" \
    $corner $wires [expr {$design_power * 1e3}] [expr {100 * $total_power / $design_power}]]
