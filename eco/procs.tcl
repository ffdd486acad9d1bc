# The base flow's scripts are frozen with release 1.1, so the ECO's stages keep their own
# copies of the routed repair's extraction, figures, legalisation and fill.

# PARASITICS
# Extraction runs in a session of its own on a copy of the database, because it rewrites every
# wire that it reads.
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

# est::estimate_parasitic_net puts a Steiner estimate on one net at every corner and leaves the
# other nets as extracted. It does not tell the timer, so every delay is invalidated after it.
# The timer names objects without the database's escapes, and find_net misses a net whose name
# holds a slash, so such a net is found through a pin of one of its cells.
proc timer_net {net} {
    set name [string map [list "\\" ""] [$net getName]]
    set found [sta::find_net $name]
    if {$found ne "NULL" && $found ne ""} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst_name [string map [list "\\" ""] [[$iterm getInst] getName]]
        set pattern [string map {[ ? ] ? * ? ? ?} $inst_name]
        foreach cell [get_cells -quiet $pattern] {
            if {[get_full_name $cell] ne $inst_name} {
                continue
            }
            foreach pin [get_pins -of_objects $cell] {
                if {[get_full_name $pin] eq "$inst_name/[[$iterm getMTerm] getName]"} {
                    return [sta::Pin_net $pin]
                }
            }
        }
    }
    error "eco: the timer has no net $name"
}

proc estimate_nets {nets} {
    foreach net $nets {
        if {![$net isSpecial]} {
            est::estimate_parasitic_net [timer_net $net]
        }
    }
    sta::delays_invalid
}

proc nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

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
# Setup is judged at SS, hold at every corner, and the electrical limits over all corners.
proc electrical_violations {} {
    global reports
    set file $reports/eco_electrical_count.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set stream [open $file]
    set count [regexp -all -line {\(VIOLATED\)$} [read $stream]]
    close $stream
    return $count
}

proc report_figures {stage when} {
    global corners
    set worst_setup 1e9
    set worst_hold 1e9
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts [format "%s: %s, %s at %s: worst %.1f ps, total %.1f ps" $stage $when $check $corner $worst $total]
            if {$check eq "hold"} {
                set worst_hold [expr {min($worst_hold, $worst)}]
            } elseif {$corner eq "ss"} {
                set worst_setup [expr {min($worst_setup, $worst)}]
            }
        }
    }
    set electrical [electrical_violations]
    puts [format "%s: %s, slew, capacitance and fanout: %d violations" $stage $when $electrical]
    return [list $worst_setup $worst_hold $electrical]
}

# START CELLS
# Start cells keep their masters and places, and a start net keeps its wires unless a new cell
# joins it, so repair can only size and buffer the new logic and buffer the nets that it joins.
# Hold repair only inserts buffers, and may buffer in front of a start cell's input on such a
# net, so the start cells are held for sizing alone.
proc hold_start_nets {start_names free_nets} {
    global block
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} {
            continue
        }
        set joined 0
        foreach iterm [$net getITerms] {
            if {![dict exists $start_names [[$iterm getInst] getName]]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            $net setDoNotTouch 1
        }
    }
}

proc hold_start_cells {start_names value} {
    global block
    foreach inst [$block getInsts] {
        if {[dict exists $start_names [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
}

proc release_start {} {
    global block
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# Start cells are locked while the legaliser places the others.
proc legalise_new {start_cells} {
    set locked {}
    foreach inst $start_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ECO ENDPOINTS
# The register, memory and clock-gate inputs that a changed cell or net reaches through logic.
# Hold repair sees only these: every other endpoint gets a false path for this session, since
# repair would otherwise try the start block's endpoints under the margin, whose cells it may
# not change (RSZ-3009, no loads to buffer).
proc eco_endpoints {nets} {
    set endpoints [dict create]
    set seen [dict create]
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $endpoints
}

proc hold_false_paths {kept} {
    set plain [dict create]
    foreach name [dict keys $kept] {
        dict set plain [string map [list "\\" ""] $name] 1
    }
    set others {}
    foreach pin [all_registers -data_pins] {
        if {![dict exists $plain [get_full_name $pin]]} {
            lappend others $pin
        }
    }
    set_false_path -hold -to $others
    puts "eco: hold repair on [dict size $kept] endpoints, [llength $others] others set aside"
}

proc output_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

proc changed_cells {start_names} {
    global block
    set changed {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Slew and setup by sizing and buffering with the start cells held, then hold by buffers on
# the ECO's endpoints; again on the nets of each legalised pass, with their estimates, until a
# hold repair changes nothing. A start cell whose master changed stops the stage. Hold repair
# sees only the ECO's endpoints for the rest of the session, since removing the false paths
# again would also remove the constraints' own exceptions on the same pins. The routed repair
# adds the start endpoints that miss a bar to the hold endpoints, and frees the start nets of
# their paths for hold buffers. Setup repair only sizes: on a start path under its margin the
# resizer's other moves stopped on a held cell's pin (ODB-0370), so such a path is left as it
# is.
proc repair_new {start_names setup_margin hold_margin passes {missed {}} {free_nets {}}} {
    global block slew_margin cap_margin fast_cells
    set masters [dict create]
    set start_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_names [$inst getName]]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
            lappend start_cells $inst
        }
    }
    set endpoints [eco_endpoints [output_nets [changed_cells $start_names]]]
    foreach name $missed {
        dict set endpoints $name 1
    }
    hold_false_paths $endpoints
    hold_start_nets $start_names [expr {[llength $free_nets] ? $free_nets : [dict create]}]

    for {set pass 1} {1} {incr pass} {
        hold_start_cells $start_names 1
        set_dont_use $fast_cells
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        unset_dont_use $fast_cells
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
            -skip_pin_swap -skip_gate_cloning
        hold_start_cells $start_names 0
        set repaired [repair_timing -hold -hold_margin $hold_margin]
        legalise_new $start_cells
        estimate_nets [nets_of [changed_cells $start_names]]
        if {$pass > $passes || ($pass > 1 && !$repaired)} {
            break
        }
    }
    release_start

    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "eco: repair changed start cell $name"
        }
    }
}

# FILL
proc record_fill {} {
    global block fill_cells
    set fill {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $fill
}

# Fill and decaps go back to their places under their own names, except where a changed cell
# now stands; those places are returned as row spans for gap fill.
proc restore_fill {fill changed} {
    global block
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spans {}
    set restored 0
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x < $bx2 && $x_max > $bx1 && $y < $by2 && $y_max > $by1} {
                set free 0
                break
            }
        }
        if {!$free} {
            regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
            lappend spans [list $x $y $x_max $flavour]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "eco: $restored of [llength $fill] fill and decap cells back in place"
    global_connect
    return $spans
}

# ROUTES
# The block is routed again as the base flow routes it: every signal wire is taken out, and
# pin access, the global route and the detailed route run over the whole block. An
# incremental route of the changed nets did not converge on this block: in ECO run J it held
# 149 and then 147 violations around the new nets for sixty iterations that changed nothing,
# and it stopped twice on a pin of an untouched scan flip-flop beside a new one (DRT-1231),
# whose stored access point a new cell covered.
proc route_all {reports stem} {
    global block detail_route_iterations
    set taken 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "eco: wires of $taken nets taken out; the block is routed again"
    pin_access
    global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_$stem.rpt -verbose
    detailed_route -output_drc $reports/${stem}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
    set left [route_violations $reports/${stem}_drc.rpt]
    if {$left > 0} {
        error "eco: $left routing violations left after the route of $stem"
    }
}

# The routed repair adds few cells, so only the nets of its changed cells lose their wires,
# and every other wire stays, as in the base flow's routed repair. The router must leave no
# violation: routing the whole block again would move every path's timing once more.
proc route_changed {changed reports stem} {
    global block
    set nets [dict create]
    foreach net [nets_of $changed] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # The block's global route needed its extra iterations to clear overflow, and the
    # incremental route of a few nets stopped on what remained (GRT-0116) in a trial; the
    # detailed route judges the result, and its report must be clean.
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$stem.rpt
    puts "eco: wires of [dict size $nets] nets taken out and routed again"
}

proc detail_route_changed {reports stem} {
    global detail_route_iterations
    detailed_route -output_drc $reports/${stem}_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
    set left [route_violations $reports/${stem}_drc.rpt]
    if {$left > 0} {
        error "eco: $left routing violations left after the route of $stem"
    }
}

# MISSED ENDPOINTS
# The endpoints under a bar on the extracted wires: hold at any corner under the hold bar, setup
# at SS under the setup bar, in ps with the margin given. Names are the timer's, without the
# database's escapes. The nets are the database's nets of each such path: for hold the net
# into the endpoint, for setup every net of the worst path.
proc missed_endpoints {setup_bar hold_bar} {
    global corners
    set endpoints [dict create]
    set nets [dict create]
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $hold_bar] {
            set pin [$path pin]
            dict set endpoints [get_full_name $pin] 1
            foreach net [path_nets [list $pin]] {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $setup_bar] {
        foreach net [path_nets [[$path path] pins]] {
            dict set nets [$net getName] $net
        }
    }
    return [list [dict keys $endpoints] $nets]
}

# The database net of each timer pin that is a cell's input; clock pins are left out.
proc path_nets {pins} {
    set nets {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            if {[llength [get_ports -quiet [get_full_name $pin]]]} {
                continue
            }
            error "eco: no database pin for [get_full_name $pin]"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}
