# PORT REGISTER ARRIVAL ON THE ROUTED WIRES
# The port clock stage (flow/port_clocks.tcl) places the clk registers on port paths near the
# mean clock arrival of all clk registers, but it judges from the placement estimate. In closure
# run N the routed mean came out 80 ps earlier than that estimate (511.8 against 431.2 ps at SS),
# because the gated lane trees got faster once routed, while the branches to two bit-loading
# words' clock gates did not: their port registers were 90.2 and 83.1 ps after the mean at SS,
# against sign-off's 48.8 ps (5% of the period).
#
# The routed ECO therefore measures every port register's arrival on the extracted wires, at
# SS, TT and FF, as sign-off does: the latency midway between early and late, against the mean
# over all clk registers at the same corner (::clock_arrival from /opt/signoff/sdc.tcl, which
# the constraints source). A register more than port_arrival_target from the mean at any
# corner moves with the largest part of its clock tree that clocks at most port_arrival_small
# registers: its clock gate (a bit-loading word's gate clocks 24 registers), its leaf buffer, or
# the register alone. That part's clock input moves to the net of the same clock domain, within
# port_arrival_reach, that brings its port registers nearest the mean. The candidates are
# ranked by a model (driver arrival plus a wire that grows with the square of its length, as in
# the port clock stage), and the best few are each measured; the one with the smallest worst
# offset over the corners, within the slew limit, is kept when it beats the present place. The
# changed nets lose their wires and are routed again with the round.
#
# The extraction does not hold a moved pin, so the timer puts it at its new driver's node, with
# no wire. That is optimistic on a long net: in closure run O the two gates moved onto the
# trunk above their branch measured -22.6 and -23.6 ps from the mean, and came out at +45.4
# ps (word 18) and within 40 ps (word 29) once routed and extracted; the round after a route
# measures again. Timing each trial at the net's pin nearest to the moved one instead was tried
# once, in a second ECO of run O: that trunk's far pins read 155 to 175 ps of slew at SS, so the
# trunk was refused for its slew, and the two gates went to a branch where they measured 59.6
# and 55.5 ps late, over sign-off's limit. That ECO was stopped.
set port_arrival_clock clk
set port_arrival_target 40.0
set port_arrival_small 32
set port_arrival_reach 30.0
set port_arrival_trials 8
set port_arrival_wire_factor 3.0e-3
# Clock slew at the moved input and at the registers below it, read at SS. Sign-off allows 60
# ps at TT, which is faster. The trunk above the bit-loading gates reads 55.3 ps at SS on run N.
set port_arrival_slew 60.0

# The clk registers on port paths: capture registers of paths from the data inputs (scan_en and
# test_mode are held low in func, so no data path starts at them) and launch registers of
# paths to the outputs. The port clock stage takes the same set.
proc port_arrival_pins {} {
    set inputs {}
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        if {[get_full_name $port] in {scan_en test_mode}} {
            continue
        }
        lappend inputs $port
    }
    set pins {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_path_delay] || ![$end is_check]} {
            continue
        }
        dict set pins [get_full_name [[$end target_clk_path] pin]] 1
    }
    foreach pin [get_fanin -to [get_ports -quiet * -filter "direction == output"] -flat -startpoints_only] {
        if {![get_property $pin is_port]} {
            dict set pins [get_full_name $pin] 1
        }
    }
    return [dict keys $pins]
}

# {pin {corner ps}} of every register of the clock, and {corner ps} of their mean.
proc port_arrival_latencies {} {
    global port_arrival_clock
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $port_arrival_clock]} {
        error "port_arrival: $port_arrival_clock reaches no register"
    }
    set found {}
    set sums {}
    dict for {pin corners} [dict get $all $port_arrival_clock] {
        set times [dict map {corner seconds} $corners {sta::time_sta_ui $seconds}]
        dict set found [get_full_name $pin] $times
        dict for {corner time} $times {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time}]
        }
    }
    set count [dict size $found]
    return [list $found [dict map {corner sum} $sums {expr {$sum / double($count)}}]]
}

# Worst offset from the mean over the corners, with its sign, for each of the pins.
proc port_arrival_offsets {pins latencies means} {
    set offsets {}
    foreach pin $pins {
        if {![dict exists $latencies $pin]} {
            error "port_arrival: no latency at $pin"
        }
        set worst 0.0
        dict for {corner mean} $means {
            set offset [expr {[dict get $latencies $pin $corner] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
        dict set offsets $pin $worst
    }
    return $offsets
}

proc port_arrival_is_clock_cell {inst} {
    return [regexp {^(BUF|CKBUF|ICG)} [[$inst getMaster] getName]]
}

proc port_arrival_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    if {[port_arrival_is_clock_cell $inst]} {
        return [$inst findITerm A]
    }
    return [$inst findITerm CLK]
}

proc port_arrival_output {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm Y]
}

# Register clock pins below a clock cell, through buffers and gates.
proc port_arrival_subtree {inst} {
    set count 0
    set nets [list [[port_arrival_output $inst] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[port_arrival_is_clock_cell $sink]} {
                if {$iterm eq [port_arrival_input $sink]} {
                    lappend nets [[port_arrival_output $sink] getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr count
            }
        }
    }
    return [list $count $nets]
}

# The largest part of the register's clock tree with at most port_arrival_small registers.
proc port_arrival_root {iterm} {
    global port_arrival_small
    set root [$iterm getInst]
    while {1} {
        set driver [[port_arrival_input $root] getNet]
        set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
        if {$driver eq "NULL" || ![port_arrival_is_clock_cell [$driver getInst]]} {
            return $root
        }
        if {[lindex [port_arrival_subtree [$driver getInst]] 0] > $port_arrival_small} {
            return $root
        }
        set root [$driver getInst]
    }
}

# The nets of the root's clock domain (reached from the clk port or from the nearest gate above
# it through buffers alone), less the root's own subtree.
proc port_arrival_domain {root} {
    global block port_arrival_clock
    set net [[port_arrival_input $root] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[port_arrival_input [$driver getInst]] getNet]
    }
    set own {}
    if {[port_arrival_is_clock_cell $root]} {
        set own [lindex [port_arrival_subtree $root] 1]
    }
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || $sink eq $root || ![regexp {^(BUF|CKBUF)} [[$sink getMaster] getName]]} {
                continue
            }
            set output [[$sink findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $own $output] < 0} {
                lappend nets $output
            }
        }
    }
    return $nets
}

# Memory clock nets are no candidates: the memory clock stages set their arrival.
proc port_arrival_feeds_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc port_arrival_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival at a clock pin at every corner, {corner ps}, midway between early and late.
proc port_arrival_times {iterm} {
    global port_arrival_clock
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    # The path iterator reads arrivals as they stand, so they are brought up to date first.
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $port_arrival_clock]} {
        error "port_arrival: no $port_arrival_clock arrival at [get_full_name $pin]"
    }
    return [dict map {corner seconds} [dict get $times $port_arrival_clock] {sta::time_sta_ui $seconds}]
}

# The driver or load of the net nearest to the point, and its distance in microns.
proc port_arrival_nearest {net x y} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [port_arrival_centre $iterm] px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $iterm $distance]
        }
    }
    return $nearest
}

proc port_arrival_at {iterm corner} {
    return [dict get [port_arrival_times $iterm] $corner]
}

proc port_arrival_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
    return $worst
}

# The changed nets keep their extracted parasitics until the round's route is extracted. A
# clock pin that the extraction does not hold is timed at its driver's net node, with no wire.
# A Steiner estimate of the whole routed net instead was tried on closure run N's database and
# read 353 ps of slew at a gate moved onto the trunk, against 21 ps at the driver's node.
proc port_arrival_reconnect {input net} {
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    sta::delays_invalid
}

# Measures, reports and moves. Returns the moves made; each leaves its two nets without wires.
proc port_arrival_repair {report_file {move 1}} {
    global block port_arrival_target port_arrival_reach port_arrival_trials port_arrival_wire_factor port_arrival_slew
    lassign [port_arrival_latencies] latencies means
    # Clock gates end paths from the ports too, but are no registers.
    set pins [lmap pin [port_arrival_pins] {expr {[dict exists $latencies $pin] ? $pin : [continue]}}]
    set offsets [port_arrival_offsets $pins $latencies $means]
    set report [open $report_file w]
    puts $report [format "%d port registers; mean %s" [llength $pins] \
        [join [lmap {corner mean} $means {format "%.1f ps at %s" $mean $corner}] ", "]]

    # Groups by the root that moves
    set groups {}
    dict for {pin offset} $offsets {
        if {abs($offset) <= $port_arrival_target} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set root [port_arrival_root $iterm]
        dict lappend groups [$root getName] $pin
        puts $report [format "outside %.1f ps: %s %+.1f ps, moves with %s" $port_arrival_target $pin $offset [$root getName]]
    }
    set moves {}
    dict for {root_name group_pins} $groups {
        set root [$block findInst $root_name]
        set input [port_arrival_input $root]
        set old_net [$input getNet]
        # The root's port registers, those within the target among them
        set members {}
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            if {[port_arrival_root $iterm] eq $root} {
                lappend members $pin
            }
        }
        set group_offsets [port_arrival_offsets $members $latencies $means]
        set worst [tcl::mathfunc::max {*}[lmap {pin offset} $group_offsets {expr {abs($offset)}}]]
        set shift 0.0
        dict for {pin offset} $group_offsets {
            set shift [expr {$shift + [dict get $latencies $pin ss] - [dict get $means ss]}]
        }
        set shift [expr {$shift / [dict size $group_offsets]}]
        set old_driver [$old_net getFirstOutput]
        if {$old_driver eq "NULL"} {
            error "port_arrival: the clock net [$old_net getName] of $root_name has no driver"
        }
        set target [expr {[port_arrival_at $old_driver ss] - $shift}]
        lassign [port_arrival_centre $input] x y

        set candidates {}
        foreach net [port_arrival_domain $root] {
            if {$net eq $old_net} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [port_arrival_feeds_macro $net]} {
                continue
            }
            lassign [port_arrival_nearest $net $x $y] nearest distance
            if {$distance > $port_arrival_reach} {
                continue
            }
            set estimate [expr {[port_arrival_at $driver ss] + $port_arrival_wire_factor * $distance * $distance}]
            lappend candidates [list [expr {abs($estimate - $target)}] $net $distance]
        }
        puts $report [format "%s: %d port registers of %d, worst %.1f ps, mean %+.1f ps at SS, on %s; %d nets in reach" \
            $root_name [llength $members] [lindex [port_arrival_subtree $root] 0] $worst $shift [$old_net getName] [llength $candidates]]
        if {!$move} {
            continue
        }
        set best [list $worst $old_net [port_arrival_slew $members]]
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$port_arrival_trials - 1}]] {
            lassign $candidate model net distance
            port_arrival_reconnect $input $net
            lassign [port_arrival_latencies] trial_latencies trial_means
            set trial [port_arrival_offsets $members $trial_latencies $trial_means]
            set trial_worst [tcl::mathfunc::max {*}[lmap {pin offset} $trial {expr {abs($offset)}}]]
            set trial_signed [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} [dict values $trial]] end]
            set slew [port_arrival_slew $members]
            set input_slew [get_property [get_pins [string map {\\ {}} $root_name]/[[$input getMTerm] getName]] slew_max]
            puts $report [format "  on %s (%.1f um, model off by %.1f ps): worst %+.1f ps, register clock slew %.1f ps, input slew %.1f ps" \
                [$net getName] $distance $model $trial_signed $slew $input_slew]
            if {$trial_worst < [lindex $best 0] && $slew <= $port_arrival_slew && $input_slew <= $port_arrival_slew} {
                set best [list $trial_worst $net $slew]
            }
        }
        lassign $best best_worst best_net best_slew
        port_arrival_reconnect $input $best_net
        if {$best_net eq $old_net} {
            puts $report [format "  %s stays on %s: %.1f ps" $root_name [$old_net getName] $best_worst]
            continue
        }
        foreach net [list $old_net $best_net] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts $report [format "  %s moves to %s: worst %.1f ps (%.1f before), register clock slew %.1f ps" \
            $root_name [$best_net getName] $best_worst $worst $best_slew]
        lappend moves [list $root_name [$old_net getName] [$best_net getName] $worst $best_worst]
    }
    set worst 0.0
    dict for {pin offset} $offsets {
        set worst [expr {max($worst, abs($offset))}]
    }
    puts $report [format "worst port register %.1f ps from the mean before the moves; %d moves" $worst [llength $moves]]
    if {[llength $moves]} {
        lassign [port_arrival_latencies] latencies means
        set after 0.0
        dict for {pin offset} [port_arrival_offsets $pins $latencies $means] {
            set after [expr {max($after, abs($offset))}]
        }
        puts $report [format "worst port register %.1f ps from the mean after the moves, with the moved pins at their drivers' nodes" $after]
    }
    close $report
    puts [format "port_arrival: port registers at most %.1f ps from the mean, %d groups outside %.1f ps, %d moved" \
        $worst [dict size $groups] $port_arrival_target [llength $moves]]
    return [list $worst $moves]
}
