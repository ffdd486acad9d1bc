# Trial, not a flow stage: each memory keeps the tap that the memory clock step chose, and
# buffers in series ahead of its clock buffer delay it where its read data misses hold at SS
# while its inputs keep hold slack at FF. The result goes to the repair after the tree and to
# the hold census ('make memory-delay-trial'); runs/closure.rst records what it gave.
#
# INPUT_ODB   a database after the memory clock step (4_2_macro_clocks.odb)
# OUTPUT_ODB  the same with the delay buffers
# IN_MARGIN   hold slack at FF kept at every memory input, ps
# OUT_MARGIN  hold slack at SS sought at the memory's read data, ps
# DELAY_CELL  the series buffer; STEP_FF its delay at FF, ps, for the first guess
foreach variable {INPUT_ODB OUTPUT_ODB IN_MARGIN OUT_MARGIN DELAY_CELL STEP_FF} {
    if {![info exists ::env($variable)]} {
        puts "memory_delay_trial: FAIL, $variable is not set"
        exit 2
    }
}
set ::clock_tree_built 1
source flow/load.tcl
if {[lsort $corners] ne {ff ss}} {
    puts "memory_delay_trial: FAIL, CORNERS must be 'ss ff', not '$corners'"
    exit 2
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set in_margin $::env(IN_MARGIN)
set out_margin $::env(OUT_MARGIN)
set step_ff $::env(STEP_FF)
set delay_master [[ord::get_db] findMaster $::env(DELAY_CELL)]
if {$delay_master eq "NULL"} {
    puts "memory_delay_trial: FAIL, no cell $::env(DELAY_CELL)"
    exit 2
}

proc worst {paths} {
    if {[llength $paths] == 0} {
        error "memory_delay_trial: no path found"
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

# Worst hold slack at the memory's inputs at FF, and through its read data at SS and FF
proc measure {cell} {
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![regexp {clk$} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clock_pin [lindex [get_pins -of_objects $cell -filter "direction == input && name =~ *clk"] 0]
    return [list [worst [find_timing_paths -to $inputs -path_delay min -scenes ff]] \
        [worst [find_timing_paths -through $outputs -path_delay min -scenes ss]] \
        [worst [find_timing_paths -through $outputs -path_delay min -scenes ff]] \
        [worst [find_timing_paths -through $outputs -path_delay max -scenes ss]] \
        [get_property $clock_pin arrival_min_rise]]
}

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
        puts "memory_delay_trial: FAIL, [$inst getName] has no clock buffer"
        exit 2
    }
    set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
    dict set memories [get_full_name $cell] [dict create cell $cell buffer $buffer chain {}]
}

set serial 0
set rounds 0
for {set round 1} {$round <= 6} {incr round} {
    set rounds $round
    # Every memory is measured before any edit, since an edited net loses its estimated wires.
    set measured {}
    dict for {name memory} $memories {
        dict set measured $name [measure [dict get $memory cell]]
    }
    set changed 0
    dict for {name memory} $memories {
        lassign [dict get $measured $name] in_ff read_ss read_ff setup_ss arrival
        set count [llength [dict get $memory chain]]
        puts [format "memory_delay_trial: round %d %s: %d buffers, inputs %.1f ps at FF, read data %.1f ps at SS and %.1f at FF, read setup %.1f at SS, clock %.1f at FF" \
            $round $name $count $in_ff $read_ss $read_ff $setup_ss $arrival]
        set add 0
        if {$in_ff < $in_margin && $count > 0} {
            set add [expr {-min($count, int(ceil(($in_margin - $in_ff) / $step_ff)))}]
        } elseif {$read_ss < $out_margin && $in_ff - $step_ff >= $in_margin} {
            # The delay grows about 1.6 times from FF to SS.
            set add [expr {max(1, min(int(($in_ff - $in_margin) / $step_ff), \
                int(ceil(($out_margin - $read_ss) / (1.6 * $step_ff)))))}]
        }
        if {$add == 0} {
            continue
        }
        incr changed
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
    puts "memory_delay_trial: round $round, $changed memories changed"
    if {$changed == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
if {$changed != 0} {
    puts "memory_delay_trial: FAIL, still changing after $rounds rounds"
    exit 1
}
set total 0
dict for {name memory} $memories {
    incr total [llength [dict get $memory chain]]
}
check_placement -verbose
puts "memory_delay_trial: $total delay buffers in front of [dict size $memories] memories"
write_db $::env(OUTPUT_ODB)
