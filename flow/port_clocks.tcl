# PORT REGISTERS
# Port budgets count from the mean clock arrival of every clk register, which the large gated
# lane trees set. The tree builder instead balances the free-running registers against its
# latest gated branch, so the free-running port registers come late. Each group of them that
# sits outside the window gets a buffer of its own on the free-running net that brings it
# nearest the mean at SS. Gated port registers stay behind their own clock gate.
set port_clock_name clk
set port_clock_window 15.0
# A group moved straight onto a tap's net must keep its clock pins' slew at SS, from the
# placement estimate, below this. Sign-off allows 60 ps at TT, which lies below SS; closure
# run E put two registers straight on a trunk net and they read 120 ps at TT once routed.
set port_clock_direct_slew 45.0
set port_clock_buffer BUFx6f_ASAP7_75t_L
set port_buffer_delay 25.0
set port_wire_factor 3.0e-3
set port_tap_distance 60.0
set port_gate_small 32
set port_tap_far 160.0
set port_far_trials 6
set port_far_input_slew 120.0
set port_clock_rounds 6

set port_inputs {}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }

    # Both are held low in func, so no data path starts at them.
    if {[get_full_name $port] in {scan_en test_mode}} {
        continue
    }
    lappend port_inputs $port
}

set port_pins {}
foreach end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || ![$end is_check]} {
        continue
    }
    dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
}
foreach pin [get_fanin -to [get_ports -quiet * -filter "direction == output"] -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_pins [get_full_name $pin] 1
    }
}

# Latency midway between early and late at each corner, as the port budgets take it
proc clock_latencies {} {
    global port_clock_name
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set found {}
    dict for {pin corners} [dict get $all $port_clock_name] {
        dict set found [get_full_name $pin] [dict map {corner seconds} $corners {sta::time_sta_ui $seconds}]
    }
    return $found
}

proc mean_latency {latencies corner} {
    set sum 0.0
    dict for {pin corners} $latencies {
        set sum [expr {$sum + [dict get $corners $corner]}]
    }
    return [expr {$sum / [dict size $latencies]}]
}

proc tap_arrival {pin corner} {
    global port_clock_name
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times $port_clock_name $corner]]
}

# Free-running port registers by leaf net
set free_root [[$block findBTerm $port_clock_name] getNet]
set groups {}
set gated_over 0
set latencies [clock_latencies]
set mean_slow [mean_latency $latencies ss]
foreach pin [dict keys $port_pins] {
    if {![dict exists $latencies $pin]} {
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    set free 1
    while {$net ne $free_root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
            set free 0
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set offset [expr {[dict get $latencies $pin ss] - $mean_slow}]
    if {$free} {
        dict lappend groups [[$iterm getNet] getName] [list $pin $iterm $offset]
    } elseif {abs($offset) > $port_clock_window} {
        incr gated_over
    }
}
puts "port_clocks: $gated_over gated port registers outside $port_clock_window ps of the mean at SS, left behind their gates"

# GATED PORT REGISTERS
# A group of port registers behind one clock gate sits one gate and its subtree below the leaf
# that feeds the gate, and so comes late. Where port registers are most of the gate's
# registers and the group lies outside the window, the gate itself moves to the
# free-running tap that brings the group nearest the mean, as the free groups' buffers do.
# Gates that mostly clock other registers stay where the tree put them, unless they are
# small: a bit-loading word's gate clocks 24 registers, one or two of them port registers,
# and its whole subtree can move with them. Closure run N's tree put seven such registers 55
# to 75 ps late at SS, and sign-off allows 48.8 ps. The repair after the tree times the
# gate's other registers at their new arrival.
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|CKBUF)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc gate_registers {gate} {
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr count
            }
        }
    }
    return $count
}

set gated_groups {}
foreach pin [dict keys $port_pins] {
    if {![dict exists $latencies $pin]} {
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set gate [gate_of $iterm]
    if {$gate ne ""} {
        dict lappend gated_groups [$gate getName] [list $pin $iterm [expr {[dict get $latencies $pin ss] - $mean_slow}]]
    }
}
set gated_moves {}
set gated_kept 0
dict for {gate_name members} $gated_groups {
    set offsets [lmap member $members {lindex $member 2}]
    if {max(abs([tcl::mathfunc::min {*}$offsets]), abs([tcl::mathfunc::max {*}$offsets])) <= $port_clock_window} {
        continue
    }
    set gate [$block findInst $gate_name]
    set total [gate_registers $gate]
    if {2 * [llength $members] < $total && $total > $port_gate_small} {
        puts "port_clocks: gate $gate_name clocks [llength $members] port registers of $total, left where it is"
        incr gated_kept
        continue
    }
    dict set gated_moves $gate_name [list $gate [lmap member $members {lindex $member 0}] $total]
}
puts "port_clocks: [dict size $gated_moves] clock gates of port registers outside $port_clock_window ps of the mean at SS to move, $gated_kept left"

set port_master [[ord::get_db] findMaster $port_clock_buffer]
set port_groups {}
set emptied {}
dict for {leaf members} $groups {
    set offsets [lmap member $members {lindex $member 2}]
    if {max(abs([tcl::mathfunc::min {*}$offsets]), abs([tcl::mathfunc::max {*}$offsets])) <= $port_clock_window} {
        continue
    }
    set x 0
    set y 0
    foreach member $members {
        set box [[lindex $member 1] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    set old_net [[lindex $members 0 1] getNet]
    set old_driver [$old_net getFirstOutput]
    set old_parent [expr {$old_driver eq "NULL" ? $old_net : [[[$old_driver getInst] findITerm A] getNet]}]
    set name "port_clock_[string map {/ _ . _ [ _ ] _ \\ {}} $leaf]"
    set buffer [odb::dbInst_create $block $port_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set port_groups $name [dict create buffer $buffer input A x $x y $y offset $port_buffer_delay tap "" \
        leaf $old_net registers [lmap member $members {lindex $member 0}]]
    if {[llength [$old_net getITerms]] > 1} {
        set mean_offset [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$offsets]] / [llength $offsets]}]
        dict set port_groups $name original [list [expr {abs($mean_offset)}] $old_net]
    }

    # A leaf left with no load is removed.
    if {[llength [$old_net getITerms]] == 1} {
        set old_buffer [[$old_net getFirstOutput] getInst]
        lappend emptied $old_net
        dict set port_groups $name leaf $old_parent
        odb::dbInst_destroy $old_buffer
        odb::dbNet_destroy $old_net
    }
}
puts "port_clocks: [dict size $port_groups] groups of free-running port registers outside $port_clock_window ps of the mean at SS, [llength $emptied] leaves emptied"

# TAPS
# The free-running nets that macro_clocks found, less those removed above.
set port_taps {}
foreach tap $taps {
    lassign $tap net pin points
    if {[lsearch -exact $emptied $net] < 0} {
        lappend port_taps $tap
    }
}

# The moved gates join the groups, each with its offset measured from the tap that feeds it.
dict for {gate_name move} $gated_moves {
    lassign $move gate registers total
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [[$gate findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
        error "port_clocks: the clock input of gate $gate_name has no driver"
    }
    set tap_pin [[$driver getInst] getName]/Y
    set distance 0.0
    foreach tap $port_taps {
        if {[lindex $tap 0] eq $leaf} {
            set distance [distance_to [lindex $tap 2] $x $y]
        }
    }
    set slow 0.0
    foreach pin $registers {
        set slow [expr {$slow + [dict get $latencies $pin ss]}]
    }
    set slow [expr {$slow / [llength $registers]}]
    set offset [expr {$slow - [tap_arrival $tap_pin ss] - $port_wire_factor * $distance * $distance}]
    dict set port_groups "gate $gate_name" [dict create buffer $gate input CLK x $x y $y offset $offset tap $leaf \
        leaf $leaf registers $registers arrival $slow distance $distance tap_pin $tap_pin]
    puts [format "port_clocks: gate %s: %d port registers of %d, %+.1f ps from the mean at SS" $gate_name \
        [llength $registers] $total [expr {$slow - $mean_slow}]]
}

# Each round picks, for every group outside the window, the tap whose modelled arrival is
# nearest the mean, then measures and corrects the model as the memory taps do.
set port_placed 0
for {set round 1} {$round <= $port_clock_rounds && [dict size $port_groups]} {incr round} {
    set latencies [clock_latencies]
    set mean_slow [mean_latency $latencies ss]
    set changed 0
    dict for {name group} $port_groups {
        if {[dict exists $group arrival] && abs([dict get $group arrival] - $mean_slow) <= $port_clock_window} {
            continue
        }
        set best ""
        foreach tap $port_taps {
            lassign $tap net pin points
            set distance [distance_to $points [dict get $group x] [dict get $group y]]
            if {$distance > $port_tap_distance} {
                continue
            }
            set estimate [expr {[tap_arrival $pin ss] + [dict get $group offset] + $port_wire_factor * $distance * $distance}]
            if {$best eq "" || abs($estimate - $mean_slow) < abs([lindex $best 0] - $mean_slow)} {
                set best [list $estimate $net $distance $pin]
            }
        }
        # With no tap in reach, the group stays on its own leaf behind its new buffer.
        if {$best eq ""} {
            set leaf_net [dict get $group leaf]
            set best [list 0 $leaf_net 0 [[dict get $group buffer] getName]/[dict get $group input]]
        }
        lassign $best estimate net distance pin
        if {[dict get $group tap] ne $net} {
            set input [[dict get $group buffer] findITerm [dict get $group input]]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $net
            dict set port_groups $name tap $net
            incr changed
        }
        dict set port_groups $name distance $distance
        dict set port_groups $name tap_pin $pin
    }

    if {!$port_placed} {
        detailed_placement
        check_placement -verbose
        set port_placed 1
    }
    estimate_parasitics -placement

    # Measure and correct
    set latencies [clock_latencies]
    set mean_slow [mean_latency $latencies ss]
    set mean_fast [mean_latency $latencies ff]
    set misses 0
    dict for {name group} $port_groups {
        set slow 0.0
        set fast 0.0
        foreach pin [dict get $group registers] {
            set slow [expr {$slow + [dict get $latencies $pin ss]}]
            set fast [expr {$fast + [dict get $latencies $pin ff]}]
        }
        set slow [expr {$slow / [llength [dict get $group registers]]}]
        set fast [expr {$fast / [llength [dict get $group registers]]}]
        set distance [dict get $group distance]
        set tap_delay [tap_arrival [dict get $group tap_pin] ss]
        dict set port_groups $name offset [expr {$slow - $tap_delay - $port_wire_factor * $distance * $distance}]
        dict set port_groups $name arrival $slow
        dict set port_groups $name fast $fast
        if {abs($slow - $mean_slow) > $port_clock_window} {
            incr misses
        }
    }
    # The best measured tap of each group is kept, since a round can make a group worse.
    dict for {name group} $port_groups {
        set error [expr {abs([dict get $group arrival] - $mean_slow)}]
        if {![dict exists $group best] || $error < [lindex [dict get $group best] 0]} {
            dict set port_groups $name best [list $error [dict get $group tap] [dict get $group tap_pin] [dict get $group distance]]
        }
    }
    puts "port_clocks: round $round, $changed taps changed, $misses groups outside $port_clock_window ps of the mean at SS"
    if {$misses == 0} {
        break
    }
}

# A free group that no round placed nearer the mean than its own leaf did goes back to that
# leaf, and its buffer is removed. A group that was outside the window on its own leaf first
# tries the far taps below, and goes back only if they do no better. In closure run L the
# eleven registers of one leaf went back at +50.1 ps on placement estimates without trying the
# far taps, and were 71.5 ps late at SS once routed, against a limit of 48.8 ps.
proc revert_group {name} {
    upvar port_groups port_groups
    set group [dict get $port_groups $name]
    lassign [dict get $group original] original_error leaf_net
    foreach pin [dict get $group registers] {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        $iterm disconnect
        $iterm connect $leaf_net
    }
    set buffer [dict get $group buffer]
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set port_groups [dict remove $port_groups $name]
    puts [format "port_clocks: group %s back on its own leaf, %.1f ps from the mean at SS there" $name $original_error]
}

set reverted 0
set far_first {}
dict for {name group} $port_groups {
    if {![dict exists $group original] || ![dict exists $group best]} {
        continue
    }
    lassign [dict get $group original] original_error leaf_net
    if {$original_error >= [lindex [dict get $group best] 0]} {
        continue
    }
    if {$original_error > $port_clock_window} {
        lappend far_first $name
        continue
    }
    revert_group $name
    incr reverted
}

# A group that ends worse than its best round goes back to that round's tap.
set restored $reverted
dict for {name group} $port_groups {
    if {![dict exists $group best]} {
        continue
    }
    lassign [dict get $group best] error tap tap_pin distance
    if {$tap ne [dict get $group tap] && abs([dict get $group arrival] - $mean_slow) > $error} {
        set input [[dict get $group buffer] findITerm [dict get $group input]]
        $input disconnect
        $input connect $tap
        dict set port_groups $name tap $tap
        dict set port_groups $name tap_pin $tap_pin
        dict set port_groups $name distance $distance
        incr restored
    }
}
if {$restored} {
    estimate_parasitics -placement
    puts "port_clocks: $restored groups returned to the tap of their best round"
}

# A free group still late at its best tap tries its registers straight on that tap's net,
# without its buffer's delay, and keeps that where the measured arrival is nearer the mean and
# the clock pins' slew stays within port_clock_direct_slew.
set latencies [clock_latencies]
set mean_slow [mean_latency $latencies ss]
set direct_trials {}
dict for {name group} $port_groups {
    if {[dict get $group input] ne "A" || [dict get $group tap] eq "" || ![string match port_clock_* $name]} {
        continue
    }
    set slow 0.0
    foreach pin [dict get $group registers] {
        set slow [expr {$slow + [dict get $latencies $pin ss]}]
    }
    set offset [expr {$slow / [llength [dict get $group registers]] - $mean_slow}]
    if {$offset <= $port_clock_window} {
        continue
    }
    foreach pin [dict get $group registers] {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        $iterm disconnect
        $iterm connect [dict get $group tap]
    }
    dict set direct_trials $name $offset
}
if {[dict size $direct_trials]} {
    estimate_parasitics -placement
    set latencies [clock_latencies]
    set mean_slow [mean_latency $latencies ss]
    dict for {name old_offset} $direct_trials {
        set group [dict get $port_groups $name]
        set slow 0.0
        foreach pin [dict get $group registers] {
            set slow [expr {$slow + [dict get $latencies $pin ss]}]
        }
        set offset [expr {$slow / [llength [dict get $group registers]] - $mean_slow}]
        set buffer [dict get $group buffer]
        set buffer_net [[$buffer findITerm Y] getNet]
        set slew 0.0
        foreach pin [dict get $group registers] {
            set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        }
        if {abs($offset) < abs($old_offset) && $slew <= $port_clock_direct_slew} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            set port_groups [dict remove $port_groups $name]
            puts [format "port_clocks: group %s straight on %s: %+.1f ps from the mean at SS, against %+.1f behind its buffer, clock slew %.1f ps" \
                $name [[dict get $group tap] getName] $offset $old_offset $slew]
        } else {
            foreach pin [dict get $group registers] {
                set iterm [sta::sta_to_db_pin [get_pins $pin]]
                $iterm disconnect
                $iterm connect $buffer_net
            }
            puts [format "port_clocks: group %s stays behind its buffer (%+.1f ps; %+.1f and a clock slew of %.1f ps straight on its tap)" \
                $name $old_offset $offset $slew]
        }
    }
    estimate_parasitics -placement
}

# FAR TAPS
# A free group still outside the window behind its buffer, at the best tap in reach, tries the
# taps up to port_tap_far away whose modelled arrival lies nearest the mean, each measured
# after an estimate of the wires, and keeps the one nearest the mean whose registers' clock
# pins stay within port_clock_direct_slew and whose buffer input, at the end of the long
# wire, stays within port_far_input_slew (sign-off's clock slew limit reads registers' clock
# pins; the buffer's input is held to the Liberty limits). In closure run E's tree the two
# registers of llr_valid and llr_sos stayed 34.8 ps late at SS this way: every tap within
# port_tap_distance of them was a far end of a trunk net.
set latencies [clock_latencies]
set mean_slow [mean_latency $latencies ss]
set far_moves 0
dict for {name group} $port_groups {
    if {[dict get $group input] ne "A" || [dict get $group tap] eq "" || ![string match port_clock_* $name]} {
        continue
    }
    set buffer [dict get $group buffer]
    set input [$buffer findITerm A]
    set measure {{registers buffer} {
        set latencies [clock_latencies]
        set mean [mean_latency $latencies ss]
        set slow 0.0
        set slew 0.0
        foreach pin $registers {
            set slow [expr {$slow + [dict get $latencies $pin ss]}]
            set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        }
        set input_slew [get_property [get_pins [$buffer getName]/A] slew_max]
        return [list [expr {$slow / [llength $registers] - $mean}] $slew $input_slew]
    }}
    lassign [apply $measure [dict get $group registers] $buffer] offset slew input_slew
    if {abs($offset) <= $port_clock_window} {
        continue
    }
    set candidates {}
    foreach tap $port_taps {
        lassign $tap net pin points
        set distance [distance_to $points [dict get $group x] [dict get $group y]]
        if {$distance <= $port_tap_distance || $distance > $port_tap_far || $net eq [dict get $group tap]} {
            continue
        }
        set estimate [expr {[tap_arrival $pin ss] + [dict get $group offset] + $port_wire_factor * $distance * $distance - $mean_slow}]
        lappend candidates [list [expr {abs($estimate)}] $net $pin $distance]
    }
    set best [list [expr {abs($offset)}] [dict get $group tap] [dict get $group tap_pin] [dict get $group distance] $offset $slew $input_slew]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$port_far_trials - 1}]] {
        lassign $candidate estimate net pin distance
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        lassign [apply $measure [dict get $group registers] $buffer] trial_offset trial_slew trial_input_slew
        puts [format "port_clocks: group %s on %s (%.1f um): %+.1f ps from the mean at SS, clock slew %.1f ps, buffer input %.1f ps" \
            $name [$net getName] $distance $trial_offset $trial_slew $trial_input_slew]
        if {abs($trial_offset) < [lindex $best 0] && $trial_slew <= $port_clock_direct_slew
                && $trial_input_slew <= $port_far_input_slew} {
            set best [list [expr {abs($trial_offset)}] $net $pin $distance $trial_offset $trial_slew $trial_input_slew]
        }
    }
    lassign $best error net pin distance best_offset best_slew best_input_slew
    $input disconnect
    $input connect $net
    if {$net ne [dict get $group tap]} {
        incr far_moves
    }
    dict set port_groups $name tap $net
    dict set port_groups $name tap_pin $pin
    dict set port_groups $name distance $distance
    estimate_parasitics -placement
    puts [format "port_clocks: group %s keeps %s: %+.1f ps from the mean at SS (%+.1f before), clock slew %.1f ps, buffer input %.1f ps" \
        $name [$net getName] $best_offset $offset $best_slew $best_input_slew]
}
puts "port_clocks: $far_moves groups moved to a tap beyond $port_tap_distance um"

# A group that tried the far taps before going back to its own leaf goes back now if it is
# still farther from the mean than its own leaf put it.
set latencies [clock_latencies]
set mean_slow [mean_latency $latencies ss]
set reverted 0
foreach name $far_first {
    if {![dict exists $port_groups $name]} {
        continue
    }
    set group [dict get $port_groups $name]
    set slow 0.0
    foreach pin [dict get $group registers] {
        set slow [expr {$slow + [dict get $latencies $pin ss]}]
    }
    set offset [expr {$slow / [llength [dict get $group registers]] - $mean_slow}]
    if {abs($offset) <= [lindex [dict get $group original] 0]} {
        puts [format "port_clocks: group %s keeps its buffer: %+.1f ps from the mean at SS, %.1f on its own leaf" \
            $name $offset [lindex [dict get $group original] 0]]
        continue
    }
    revert_group $name
    incr reverted
}
if {$reverted} {
    estimate_parasitics -placement
}

# REPORT
set latencies [clock_latencies]
set mean_slow [mean_latency $latencies ss]
set mean_fast [mean_latency $latencies ff]
set report [open $reports/port_clocks.txt w]
puts $report [format "%-48s %9s %9s %9s %9s  %s" group registers ss ff distance tap]
dict for {name group} $port_groups {
    set slow 0.0
    set fast 0.0
    foreach pin [dict get $group registers] {
        set slow [expr {$slow + [dict get $latencies $pin ss]}]
        set fast [expr {$fast + [dict get $latencies $pin ff]}]
    }
    set count [llength [dict get $group registers]]
    puts $report [format "%-48s %9d %+9.1f %+9.1f %9.1f  %s" $name $count [expr {$slow / $count - $mean_slow}] \
        [expr {$fast / $count - $mean_fast}] [dict get $group distance] [[dict get $group tap] getName]]
}

set worst_slow 0.0
set worst_fast 0.0
foreach pin [dict keys $port_pins] {
    if {[dict exists $latencies $pin]} {
        set worst_slow [expr {max($worst_slow, abs([dict get $latencies $pin ss] - $mean_slow))}]
        set worst_fast [expr {max($worst_fast, abs([dict get $latencies $pin ff] - $mean_fast))}]
    }
}
puts $report [format "mean %.1f ps at SS, %.1f ps at FF; port registers at most %.1f and %.1f ps from it" $mean_slow $mean_fast $worst_slow $worst_fast]
close $report
puts [format "port_clocks: port registers at most %.1f ps from the mean at SS, %.1f ps at FF" $worst_slow $worst_fast]

# The memories must still lead the registers that drive them.
set short 0
dict for {name memory} $memories {
    set launch ""
    foreach pin [get_fanin -to [get_pins -of_objects [get_cells [dict get $memory memory]] -filter "direction == input"] -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $pin]]} {
            set arrival [arrival_at [get_full_name $pin]]
            if {$launch eq "" || $arrival < $launch} {
                set launch $arrival
            }
        }
    }
    if {$launch - [memory_arrival $name] < $macro_clock_advance_min} {
        incr short
    }
}
puts "port_clocks: $short memories lead their registers by less than $macro_clock_advance_min ps at FF"
