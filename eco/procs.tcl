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
proc hold_start_nets {start_names} {
    global block
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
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
# again would also remove the constraints' own exceptions on the same pins.
proc repair_new {start_names setup_margin hold_margin passes} {
    global block slew_margin cap_margin fast_cells
    set masters [dict create]
    set start_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_names [$inst getName]]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
            lappend start_cells $inst
        }
    }
    hold_false_paths [eco_endpoints [output_nets [changed_cells $start_names]]]
    hold_start_nets $start_names

    for {set pass 1} {1} {incr pass} {
        hold_start_cells $start_names 1
        set_dont_use $fast_cells
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        unset_dont_use $fast_cells
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal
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
# Nets of changed cells lose their wires and are routed again, globally and in detail, and so
# do the nets of start cells that stand within a micron of a changed cell in the same or the
# next row: on a routed block the detailed router can find such a neighbour's pin without an
# access point (DRT-1231) while its old wire stays.
proc neighbour_nets {changed} {
    global block
    set margin [expr {[$block getDbUnitsPerMicron]}]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set by_row [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        dict lappend by_row [expr {[$box yMin] / $row_height}] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        set near 0
        foreach other_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![dict exists $by_row $other_row]} {
                continue
            }
            foreach span [dict get $by_row $other_row] {
                if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                    set near 1
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {$near} {
            lappend nets {*}[nets_of [list $inst]]
        }
    }
    return $nets
}

proc route_changed {changed touched reports stem} {
    set nets [dict create]
    foreach net [concat [nets_of $changed] $touched [neighbour_nets $changed]] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    set rerouted 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_$stem.rpt
    puts "eco: [dict size $nets] nets to route, wires of $rerouted taken out"
    return [dict size $nets]
}

# Where the router stops on a pin without an access point, that pin's net loses its wire too
# and the route runs again, once. The router's messages are kept in a string as they print,
# since the stage's log is not yet written out when the router stops. Where the route still
# stops or leaves violations, every signal wire is taken out and the block is routed again in
# detail from its global routes, as the base flow's detailed route stage does.
proc free_pins {printed} {
    global block
    set ripped 0
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $printed] {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    return $ripped
}

proc route_once {reports stem} {
    global detail_route_iterations
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${stem}_drc.rpt \
        -droute_end_iter $detail_route_iterations -verbose 1} message]
    set printed [utl::teeStringEnd]
    if {$failed} {
        return [list stopped $message $printed]
    }
    return [list left [route_violations $reports/${stem}_drc.rpt] $printed]
}

proc detail_route {reports stem} {
    global block
    lassign [route_once $reports $stem] outcome detail printed
    if {$outcome eq "stopped" && [string match *DRT-1231* $detail] && [free_pins $printed] > 0} {
        puts "eco: detailed route stopped on a pin without an access point; its net is routed again"
        lassign [route_once $reports $stem] outcome detail printed
    }
    if {$outcome eq "left" && $detail == 0} {
        return
    }
    puts "eco: the incremental route [expr {$outcome eq "stopped" ? "stopped: $detail" : "left $detail violations"}]; every signal net is routed again in detail"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lassign [route_once $reports ${stem}_full] outcome detail printed
    if {$outcome eq "stopped"} {
        error "eco: the full detailed route stopped: $detail"
    }
    if {$detail > 0} {
        error "eco: $detail routing violations left after the full detailed route of $stem"
    }
}
