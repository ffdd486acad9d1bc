set ::clock_tree_built 1
source flow/load.tcl
source flow/port_references.tcl

set reports $flow_build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
if {![grt::have_routes]} {
    error "eco: the database holds no global route"
}

# PARASITICS
# The routed wires are extracted, so that repair sees the slack that sign-off will see. The
# stage loads SS, TT and FF, as sign-off judges hold at all three. Extraction runs in a
# session of its own (flow/extract_child.tcl) on a copy of the database, because it rewrites
# every wire that it reads without the router's patches; this session keeps the wires as the
# router left them, and routes again only the nets that the repair touched.
proc extract_routed {spef} {
    global corners flow_build threads
    set scratch $flow_build/eco_extract.odb
    write_db $scratch
    exec env INPUT_ODB=$scratch OUTPUT_SPEF=$spef openroad -exit -no_init -no_splash -threads $threads \
        -log $flow_build/logs/eco_extract.log flow/extract_child.tcl >@ stdout 2>@ stderr
    file delete $scratch
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Routing violations in a detailed route's report; a missing report is an error.
proc route_violations {file} {
    if {![file exists $file]} {
        error "eco: the router wrote no report $file"
    }
    set stream [open $file]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}

# FIGURES
# sta::max_fanout_violation_count crashed here, so the violators are counted from the report.
proc electrical_violations {} {
    global flow_build
    set file $flow_build/reports/eco_electrical_count.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set stream [open $file]
    set count [regexp -all -line {\(VIOLATED\)$} [read $stream]]
    close $stream
    return $count
}

# Setup is judged at SS, hold at every corner, and the electrical limits over all corners.
# The worst of each goes back to the caller, so a round that leaves less than the targets
# below is followed by another.
proc report_figures {when} {
    global corners
    set worst_setup 1e9
    set worst_hold 1e9
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts [format "eco: %s, %s at %s: worst %.1f ps, total %.1f ps" $when $check $corner $worst $total]
            if {$check eq "hold"} {
                set worst_hold [expr {min($worst_hold, $worst)}]
            } elseif {$corner eq "ss"} {
                set worst_setup [expr {min($worst_setup, $worst)}]
            }
        }
    }
    set electrical [electrical_violations]
    puts [format "eco: %s, slew, capacitance and fanout: %d violations" $when $electrical]
    return [list $worst_setup $worst_hold $electrical]
}

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
proc legalise_changed {masters} {
    global block
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $changed
}

# SPLIT NET ESTIMATES
# est::estimate_parasitic_net puts a Steiner estimate on one net at every corner and leaves the
# other nets as extracted. It does not tell the timer, so every delay is invalidated after it.
proc estimate_new_nets {masters} {
    global block
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    foreach name [dict keys $nets] {
        est::estimate_parasitic_net [get_nets $name]
    }
    sta::delays_invalid
    return [dict size $nets]
}

# TARGETS
# Repair keeps a margin over the targets, because the new route moves every wire a little.
# In pass G the first route after repair lost 12 ps of hold at FF, against a repair margin
# of 12 ps, while the flow's extraction and sign-off's agreed to 0.1 ps. Setup is sized up
# to 16 ps, above the +12.9 ps that release 1.0 signed off with (run G came out at +12.7).
set eco_setup_margin 16
set eco_hold_margin 12
set eco_setup_target 5
set eco_hold_target 3
set eco_rounds 3
set eco_hold_passes 3
source flow/clock_slew.tcl
source flow/port_arrival.tcl

extract_routed $flow_build/5_4_eco_routed.spef
align_port_references
report_figures "before repair"

for {set round 1} {$round <= $eco_rounds} {incr round} {

    # FILL
    # Fill and decaps come out for the repair and go back where nothing new stands, so that the
    # router sees the same shapes as before. Plain fill closes the gaps after routing, since it
    # has no metal (flow/gap_fill.tcl).
    set fill_before {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
            lappend fill_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    puts "eco: [llength $fill_before] fill and decap cells taken out"
    remove_fillers
    global_route -start_incremental

    # REPAIR
    set masters [dict create]
    set old_spans [dict create]
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        dict set masters [$inst getName] $master_name
        if {![[$inst getMaster] isBlock] && [regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour]} {
            set box [$inst getBBox]
            dict set old_spans [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] $flavour]
        }
    }

    # PORT REGISTERS
    # Port registers that the routed wires put outside port_arrival_target of the mean move
    # with their clock gate or leaf before the repair, which then times their neighbours at the
    # new arrival (flow/port_arrival.tcl).
    lassign [port_arrival_repair $reports/eco_port_arrival_$round.txt] port_worst port_moves
    puts "eco: round $round, [llength $port_moves] port register clock roots moved"

    set cut_nets [slow_clock_nets $reports/eco_clock_slew_$round.txt]
    foreach net $cut_nets {
        split_clock_net $net
    }
    puts "eco: round $round, [llength $cut_nets] clock nets over the slew limit cut in two"

    set_dont_use $fast_cells
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    unset_dont_use $fast_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal

    # SPLIT NETS
    # The repair runs without estimated parasitics (EST-0027), so a net that a new buffer splits
    # keeps the extracted load of the whole old net until the next extraction. After each
    # legalisation the nets of new cells are estimated from the placement, and hold is repaired
    # again until a repair changes nothing.
    for {set pass 1} {1} {incr pass} {
        set changed [legalise_changed $masters]
        puts "eco: round $round, pass $pass, [estimate_new_nets $masters] nets of new cells estimated"
        if {$pass > $eco_hold_passes || ![repair_timing -hold -hold_margin $eco_hold_margin]} {
            break
        }
    }
    report_figures "round $round, after repair"

    # Rows that a changed cell left, or that lost fill below, are filled again after routing.
    set gap_spans {}
    dict for {name span} $old_spans {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set box [$inst getBBox]
            if {[list [$box xMin] [$box yMin] [$box xMax]] eq [lrange $span 0 2]} {
                continue
            }
        }
        lappend gap_spans $span
    }

    # ROUTES
    # Only the nets of new, resized or moved cells lose their wires; every other wire, the clock
    # nets' included, stays as the router left it.
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set rerouted 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
    puts "eco: round $round, wires of $rerouted nets taken out, [llength $changed] cells changed"

    # FILL BACK
    # Fill and decaps return to their places, except where a new or moved cell now stands.
    set changed_boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    foreach entry $fill_before {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $changed_boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x < $bx2 && $x_max > $bx1 && $y < $by2 && $y_max > $by1} {
                set free 0
                break
            }
        }
        if {!$free} {
            regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
            lappend gap_spans [list $x $y $x_max $flavour]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "eco: $restored of [llength $fill_before] fill and decap cells back in place"
    global_connect

    # ROUTING
    # The router mends only the nets that lost their wires. Where it stops (on a routed block it
    # can stop with DRT-1231, a pin without an access point, on nets it did not touch) or leaves
    # violations, every signal wire is taken out and the block is routed again globally and in
    # detail, as the first route did.
    set route_failure ""
    if {[catch {detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter $detail_route_iterations -verbose 1} message]} {
        set route_failure "stopped: $message"
    } elseif {[set left [route_violations $reports/eco_drc_$round.rpt]] > 0} {
        set route_failure "$left violations left"
    }
    if {$route_failure ne ""} {
        puts "eco: round $round, the incremental route $route_failure; every signal net is routed again"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        pin_access
        global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_eco_full_$round.rpt -verbose
        detailed_route -output_drc $reports/eco_drc_full_$round.rpt -droute_end_iter $detail_route_iterations -verbose 1
        set left [route_violations $reports/eco_drc_full_$round.rpt]
        if {$left > 0} {
            error "eco: round $round, $left routing violations left after the full route"
        }
    }
    check_antennas -report_file $reports/eco_antennas.txt
    # The routed state is kept, so that a failure below can restart from it by hand.
    write_db $flow_build/5_4_eco_routed.odb

    # GAPS
    source flow/gap_fill.tcl
    puts "eco: [gap_fill $gap_spans $plain_fill_cells ECO_FILL_${round}_] plain fill cells in [llength $gap_spans] gaps"
    check_placement -verbose
    global_connect

    # The routed round is written before its extraction, so that the last round's database
    # is the stage's output.
    write_db $::env(OUTPUT_ODB)
    extract_routed $flow_build/5_4_eco.spef
    lassign [report_figures "round $round, routed"] worst_setup worst_hold electrical
    # A round that found no better net for the port registers outside the target does not
    # call for another on their account: in a first ECO of closure run O such a round 3 found
    # none again, and its repair stopped on RSZ-0074 (a global route that reached one of two
    # pins).
    set port_worst [lindex [port_arrival_repair $reports/eco_port_arrival_routed_$round.txt 0] 0]
    if {$worst_setup >= $eco_setup_target && $worst_hold >= $eco_hold_target && $electrical == 0 &&
            ($port_worst <= $port_arrival_target || [llength $port_moves] == 0)} {
        break
    }
}
if {$round > $eco_rounds} {
    puts "eco: the targets (setup $eco_setup_target ps, hold $eco_hold_target ps, port registers within $port_arrival_target ps of the mean) are not met after $eco_rounds rounds"
} elseif {$port_worst > $port_arrival_target} {
    puts [format "eco: port registers up to %.1f ps from the mean, over the %.1f ps target, with no better net in reach" \
        $port_worst $port_arrival_target]
}

# REPORTS
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 3 > $reports/eco_hold_$corner.txt
}
report_checks -path_delay max -scenes ss -group_path_count 3 > $reports/eco_setup_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
