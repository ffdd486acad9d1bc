set ::clock_tree_built 1
source flow/load.tcl

if {"ss" ni $corners || "ff" ni $corners} {
    puts "memory_delay: FAIL, the stage needs corners ss and ff, not '$corners'"
    exit 1
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

set reports $flow_build/reports

# ROUTING ALLOWANCE
# The stage judges with placement estimates. Routed, a memory's input hold at FF moved from
# -18.2 to +14.6 ps against them in run G: lane 2's first table went from 43.9 to 25.7 ps,
# because the estimate makes the long register tree that launches its inputs 21.5 ps slower
# than routed and the memory's own short clock path only 13.1 ps slower. Delay is therefore
# added or kept only while the estimate leaves the rule plus this allowance; the stage still
# fails only under the rule itself.
set memory_route_allowance 20
set memory_input_target [expr {$memory_input_hold + $memory_route_allowance}]
set delay_master [[ord::get_db] findMaster $memory_delay_buffer]
if {$delay_master eq "NULL"} {
    puts "memory_delay: FAIL, no cell $memory_delay_buffer"
    exit 1
}

proc worst {paths what} {
    if {[llength $paths] == 0} {
        puts "memory_delay: FAIL, no $what path"
        exit 1
    }
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# Input hold at FF, read-data hold at SS and FF, read setup at SS, clock arrival at FF
proc measure {cell} {
    set name [get_full_name $cell]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![regexp {clk$} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clock_pin [lindex [get_pins -of_objects $cell -filter "direction == input && name =~ *clk"] 0]
    return [list [worst [find_timing_paths -to $inputs -path_delay min -scenes ff] "$name input hold"] \
        [worst [find_timing_paths -through $outputs -path_delay min -scenes ss] "$name read hold at ss"] \
        [worst [find_timing_paths -through $outputs -path_delay min -scenes ff] "$name read hold at ff"] \
        [worst [find_timing_paths -through $outputs -path_delay max -scenes ss] "$name read setup"] \
        [get_property $clock_pin arrival_min_rise]]
}

# MEMORIES AND THEIR CLOCK BUFFERS
set memories {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            set clock_iterm $iterm
        }
    }
    if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
        puts "memory_delay: FAIL, [$inst getName] has no clock buffer"
        exit 1
    }
    set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
    dict set memories [get_full_name $cell] [dict create cell $cell buffer $buffer chain {} capped 0]
}
if {[dict size $memories] == 0} {
    puts "memory_delay: FAIL, no memories"
    exit 1
}

# DELAY ROUNDS
# Every memory is measured before any edit, since an edited net loses its estimated wires.
set serial 0
for {set round 1} {$round <= $memory_delay_rounds} {incr round} {
    set measured {}
    dict for {name memory} $memories {
        dict set measured $name [measure [dict get $memory cell]]
    }

    set changed 0
    dict for {name memory} $memories {
        lassign [dict get $measured $name] in_ff read_ss read_ff setup_ss arrival
        set count [llength [dict get $memory chain]]
        puts [format "memory_delay: round %d %s: %d buffers, inputs %.1f ps at FF, read data %.1f ps at SS and %.1f at FF, read setup %.1f at SS, clock %.1f at FF" \
            $round $name $count $in_ff $read_ss $read_ff $setup_ss $arrival]
        set add 0
        # A memory that lost a buffer gets none back, since a buffer's delay with its wires can
        # exceed the step and the two branches would then take turns.
        if {$in_ff < $memory_input_target && $count > 0} {
            set add [expr {-min($count, int(ceil(($memory_input_target - $in_ff) / $memory_delay_step)))}]
            dict set memories $name capped 1
        } elseif {$read_ss < $memory_read_hold && $in_ff - $memory_delay_step >= $memory_input_target
                  && ![dict get $memory capped]} {
            # The buffer's delay grows about 1.6 times from FF to SS.
            set add [expr {max(1, min(int(($in_ff - $memory_input_target) / $memory_delay_step), \
                int(ceil(($memory_read_hold - $read_ss) / (1.6 * $memory_delay_step)))))}]
        }
        if {$add == 0} {
            continue
        }
        incr changed

        # Remove from the clock buffer's side
        set input [[dict get $memory buffer] findITerm A]
        for {set index 0} {$index < -$add} {incr index} {
            set last [lindex [dict get $memories $name chain] end]
            set upstream [[$last findITerm A] getNet]
            set own [[$last findITerm Y] getNet]
            $input disconnect
            [$last findITerm A] disconnect
            odb::dbInst_destroy $last
            odb::dbNet_destroy $own
            $input connect $upstream
            dict set memories $name chain [lrange [dict get $memories $name chain] 0 end-1]
        }

        # Add next to the clock buffer
        set box [[dict get $memory buffer] getBBox]
        for {set index 0} {$index < $add} {incr index} {
            set upstream [$input getNet]
            incr serial
            set cell_name "memory_delay_$serial"
            set inst [odb::dbInst_create $block $delay_master $cell_name]
            set net [odb::dbNet_create $block ${cell_name}_net]
            $net setSigType CLOCK
            $input disconnect
            [$inst findITerm A] connect $upstream
            [$inst findITerm Y] connect $net
            $input connect $net
            $inst setLocation [expr {[$box xMin] - ($index + 1 + $count) * [$delay_master getWidth]}] [$box yMin]
            $inst setPlacementStatus PLACED
            dict set memories $name chain [concat [dict get $memories $name chain] [list $inst]]
        }
    }
    puts "memory_delay: round $round, $changed memories changed"
    if {$changed == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
# INPUT PADS
# A memory whose clock has no delay buffer left to take away can still have an input under
# the target, where one register launches it late and through little logic (closure run L:
# lane 3's llr_step[3] into an output buffer's waddr_in[0], 27.8 ps at FF, behind a memory
# clock that led its registers' mean by 46 ps). Such a pin gets buffers in series beside it,
# one for each step short, as far as its setup at SS keeps memory_pad_setup_keep, and at most
# memory_pad_max, which is the room beside a memory's pins. A memory clock that is later than
# that mends is left to fail the stage.
set memory_pad_setup_keep 100
set memory_pad_max 4
proc input_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![regexp {clk$} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}
proc pin_slack {pin side scene} {
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
set pads {}
dict for {name memory} $memories {
    if {[llength [dict get $memory chain]] > 0} {
        continue
    }
    set cell [dict get $memory cell]
    foreach pin [input_pins $cell] {
        set hold [pin_slack $pin min ff]
        if {$hold eq "" || $hold >= $memory_input_target} {
            continue
        }
        set setup [pin_slack $pin max ss]
        set count [expr {int(ceil(($memory_input_target - $hold) / $memory_delay_step))}]
        set count [expr {min($count, $memory_pad_max)}]
        if {$setup ne ""} {
            set count [expr {min($count, int(($setup - $memory_pad_setup_keep) / (1.6 * $memory_delay_step)))}]
        }
        if {$count > 0} {
            lappend pads [list [sta::sta_to_db_inst $cell] [get_property $pin lib_pin_name] $count $hold]
        }
    }
}
set pad_cells 0
foreach pad $pads {
    lassign $pad inst pin_name count hold
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set upstream [$iterm getNet]
        incr serial
        set cell_name "memory_pad_$serial"
        set pad_inst [odb::dbInst_create $block $delay_master $cell_name]
        set net [odb::dbNet_create $block ${cell_name}_net]
        $iterm disconnect
        [$pad_inst findITerm A] connect $upstream
        [$pad_inst findITerm Y] connect $net
        $iterm connect $net
        $pad_inst setLocation [expr {[$box xMin] - ($index + 1) * [$delay_master getWidth]}] [$box yMin]
        $pad_inst setPlacementStatus PLACED
        incr pad_cells
    }
    puts [format "memory_delay: %s/%s padded with %d buffers from %.1f ps at FF" [$inst getName] $pin_name $count $hold]
}
if {$pad_cells > 0} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    dict for {name memory} $memories {
        dict set measured $name [measure [dict get $memory cell]]
    }
}
puts "memory_delay: $pad_cells pad buffers on [llength $pads] memory inputs"

check_placement -verbose

# REPORT
set report [open $reports/memory_delay.txt w]
puts $report [format "%-64s %10s %10s %10s %8s" memory "input FF" "read SS" "read FF" buffers]
set total 0
set short {}
dict for {name memory} $memories {
    lassign [dict get $measured $name] in_ff read_ss read_ff
    set count [llength [dict get $memory chain]]
    incr total $count
    puts $report [format "%-64s %10.1f %10.1f %10.1f %8d" $name $in_ff $read_ss $read_ff $count]
    if {$in_ff < $memory_input_hold} {
        lappend short $name
    }
}
puts $report [format "%d delay buffers in front of %d memories, input hold slack at FF at least %.1f ps" $total \
    [dict size $memories] [tcl::mathfunc::min {*}[lmap {name values} $measured {lindex $values 0}]]]
close $report

if {$changed != 0} {
    puts "memory_delay: FAIL, still changing after $memory_delay_rounds rounds"
    exit 1
}
if {[llength $short]} {
    puts "memory_delay: FAIL, [llength $short] memories under $memory_input_hold ps of input hold slack at FF: [join $short {, }]"
    exit 1
}
puts "memory_delay: $total delay buffers in front of [dict size $memories] memories"

write_db $::env(OUTPUT_ODB)
