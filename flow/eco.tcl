set ::clock_tree_built 1
source flow/load.tcl

set reports $flow_build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
    error "eco: the database holds no global route"
}

# PARASITICS
# The routed wires are extracted, so that repair sees the slack that sign-off will see.
proc extract_routed {spef} {
    global corners extraction_rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
extract_routed $flow_build/5_4_eco_routed.spef

proc report_slack {when} {
    foreach {corner side check} {ss max setup ff min hold} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s, %s at %s: worst %.1f ps, total %.1f ps" $when $check $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
report_slack "before repair"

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

# REPAIR
# Repair on extracted wires keeps a little margin, since sign-off's extraction and the flow's
# differ by a few picoseconds.
set eco_setup_margin 8
set eco_hold_margin 12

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

repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
report_slack "after repair"

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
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
# An incremental global route in a session that read the routed database stopped with
# congestion (GRT-0116), and a detailed route over the old wires of the other nets lost pins
# and crashed. Every signal wire is therefore taken out and the design routed again from pin
# access on, as in the first global route, with the same layer adjustments.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets taken out, [llength $changed] cells changed"

set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_eco.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route, estimated"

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
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $detail_route_iterations \
    -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
# The routed state is kept, so that a failure below can restart from it by hand.
write_db $flow_build/5_4_eco_routed.odb

# GAPS
source flow/gap_fill.tcl
puts "eco: [gap_fill $gap_spans $plain_fill_cells ECO_FILL_] plain fill cells in [llength $gap_spans] gaps"
check_placement -verbose
global_connect

write_db $::env(OUTPUT_ODB)

# REPORTS
extract_routed $flow_build/5_4_eco.spef
report_slack "routed"
