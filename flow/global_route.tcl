set ::clock_tree_built 1
source flow/load.tcl

set reports $flow_build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# ROUTING
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
foreach {corner side check} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    puts [format "global_route: before repair, %s at %s: worst %.1f ps, total %.1f ps" $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

set_dont_use $fast_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $fast_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Routed and extracted, the design came out 2.8 ps short of hold at FF and 2.3 ps of setup
# at SS against these estimates, so repair here keeps wider margins.
set route_setup_margin 10
set route_hold_margin 15
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ANTENNAS
# The kit's LEFs carry no antenna rules, so this check has nothing to judge.
check_antennas -report_file $reports/global_route_antennas.txt

check_placement -verbose
write_db $::env(OUTPUT_ODB)

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $reports/global_route_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $reports/global_route_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
foreach {corner side check} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    puts [format "global_route: %s at %s: worst %.1f ps, total %.1f ps" $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
