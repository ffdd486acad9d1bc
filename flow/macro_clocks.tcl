set ::clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

set reports $flow_build/reports
set dbu [$block getDbUnitsPerMicron]
set ff_scene [sta::find_scene ff]

proc arrival_at {pin_name} {
    return [get_property [get_pins $pin_name] arrival_min_rise]
}

# Arrival at a memory's clock pins through its buffer
proc memory_arrival {buffer} {
    set latest ""
    foreach pin [get_pins -of_objects [get_nets ${buffer}_net] -filter "direction == input"] {
        set arrival [get_property $pin arrival_min_rise]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# FREE-RUNNING TREE
# The memories must see every clk edge, so they hang only on nets that reach the clk port
# through buffers alone, never through a clock gate.
set free_nets [list [[$block findBTerm clk] getNet]]
set taps {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
    set net [lindex $free_nets $index]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lappend free_nets $output
        set points {}
        foreach sink [$output getITerms] {
            set box [$sink getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend taps [list $output [$inst getName]/Y $points]
    }
}
puts "macro_clocks: [llength $taps] free-running clk nets"

# MEMORY CLOCK PINS
# Each memory's clock pins were left unconnected by the tree stage. Its clock must lead the
# registers that drive its inputs by the advance at FF, so that its 50 ps input hold is met
# without buffers on its data pins. Each memory gets a buffer beside its pins.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set memories {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterms {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            if {[$iterm getNet] ne "NULL"} {
                error "macro_clocks: [$inst getName] clock pin is already connected"
            }
            lappend clock_iterms $iterm
        }
    }

    # Launching registers and their clock arrival at FF
    set earliest ""
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
        if {![string match */CLK [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_min_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    if {$earliest eq ""} {
        error "macro_clocks: no register drives [$inst getName]"
    }

    set pin_box [[lindex $clock_iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set name "macro_clock_[string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $clock_iterms {
        $iterm connect $net
    }
    $buffer setLocation [expr {$pin_x - 2 * [$buffer_master getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED

    dict set memories $name [dict create memory [$inst getName] buffer $buffer launch $earliest \
        target [expr {$earliest - $macro_clock_advance}] x $pin_x y $pin_y offset $macro_buffer_delay tap ""]
}

# TAPS
# A tap's delay to the memory is modelled as its driver's arrival, plus an offset for the
# buffer, plus a wire that grows with the square of its length. Each round measures the real
# arrival, corrects the offset and picks again for the memories outside their window, until
# every memory lands in it.
proc distance_to {points x y} {
    global dbu
    set nearest ""
    foreach {px py} $points {
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

set placed_once 0
for {set round 1} {$round <= $macro_clock_rounds} {incr round} {
    set tap_arrival {}
    foreach tap $taps {
        dict set tap_arrival [lindex $tap 0] [arrival_at [lindex $tap 1]]
    }

    set changed 0
    dict for {name memory} $memories {
        if {[dict exists $memory arrival]} {
            set advance [expr {[dict get $memory launch] - [dict get $memory arrival]}]
            if {$advance >= $macro_clock_advance_min && $advance <= $macro_clock_advance_max} {
                continue
            }
        }
        set target [dict get $memory target]
        set best ""
        set earliest_tap ""
        foreach tap $taps {
            lassign $tap net pin points
            set distance [distance_to $points [dict get $memory x] [dict get $memory y]]
            set estimate [expr {[dict get $tap_arrival $net] + [dict get $memory offset] + $macro_wire_factor * $distance * $distance}]
            if {$earliest_tap eq "" || $estimate < [lindex $earliest_tap 0]} {
                set earliest_tap [list $estimate $net $distance]
            }
            if {$estimate > $target} {
                continue
            }
            if {$best eq "" || $estimate > [lindex $best 0]} {
                set best [list $estimate $net $distance]
            }
        }
        if {$best eq ""} {
            set best $earliest_tap
        }
        lassign $best estimate net distance
        if {[dict get $memory tap] ne $net} {
            set input [[dict get $memory buffer] findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $net
            dict set memories $name tap $net
            incr changed
        }
        dict set memories $name distance $distance
        dict set memories $name estimate $estimate
    }

    if {!$placed_once} {
        global_connect
        detailed_placement
        check_placement -verbose
        set placed_once 1
    }
    estimate_parasitics -placement

    # Measure and correct
    set misses 0
    dict for {name memory} $memories {
        set arrival [memory_arrival $name]
        set tap [dict get $memory tap]
        set tap_delay [expr {[arrival_at [lindex [lsearch -index 0 -inline $taps $tap] 1]]}]
        set distance [dict get $memory distance]
        dict set memories $name offset [expr {$arrival - $tap_delay - $macro_wire_factor * $distance * $distance}]
        dict set memories $name arrival $arrival
        set advance [expr {[dict get $memory launch] - $arrival}]
        if {$advance < $macro_clock_advance_min || $advance > $macro_clock_advance_max} {
            incr misses
        }
    }
    puts "macro_clocks: round $round, $changed taps changed, $misses memories outside $macro_clock_advance_min to $macro_clock_advance_max ps"
    if {$misses == 0} {
        break
    }
}

# REPORT
set report [open $reports/macro_clocks.txt w]
puts $report [format "%-64s %8s %8s %8s %8s %8s  %s" memory launch target arrival advance distance tap]
set short 0
dict for {name memory} $memories {
    set advance [expr {[dict get $memory launch] - [dict get $memory arrival]}]
    if {$advance < $macro_clock_advance_min} {
        incr short
    }
    puts $report [format "%-64s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" [dict get $memory memory] [dict get $memory launch] \
        [dict get $memory target] [dict get $memory arrival] $advance [dict get $memory distance] [[dict get $memory tap] getName]]
}
close $report
puts "macro_clocks: $short memories lead their registers by less than $macro_clock_advance_min ps at FF"

source flow/port_clocks.tcl

write_db $::env(OUTPUT_ODB)
