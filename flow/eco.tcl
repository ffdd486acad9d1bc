set ::clock_tree_built 1
source flow/load.tcl

set reports $flow_build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PARASITICS
# The routed wires are extracted, and each corner reads the result, so that repair sees the
# slack that sign-off will see.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_build/eco.spef
foreach corner $corners {
    read_spef -corner $corner $flow_build/eco.spef
}

proc report_slack {when} {
    foreach {corner side check} {ss max setup ff min hold} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s, %s at %s: worst %.1f ps, total %.1f ps" $when $check $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
report_slack "before repair"

# REPAIR
# Unchanged cells are locked while the new and resized ones are legalised, so that only
# their nets need new wires.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set_dont_use $fast_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $fast_cells
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin 0 -skip_buffering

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
puts "eco: [llength $changed] cells new or resized"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: $rerouted nets unrouted for rerouting"

# Fill goes back before routing, so that the router sees its shapes.
filler_placement $fill_cells
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ROUTING
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $detail_route_iterations \
    -verbose 1

write_db $::env(OUTPUT_ODB)
