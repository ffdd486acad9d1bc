set ::clock_tree_built 1
source flow/load.tcl
source flow/scan_order.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# BEFORE REPAIR
# The constraints were read with the tree in place, so the port budgets count from the
# registers' mean clock arrival.
set reports $flow_build/reports
foreach {corner side check} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    puts [format "cts_repair: before repair, %s at %s: worst %.1f ps, total %.1f ps" $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# ELECTRICAL REPAIR
set_dont_use $fast_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $fast_cells

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap

# LEGALISATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUTPUT_ODB)

# REPORTS
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $reports/cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew > $reports/cts_skew.txt

foreach {corner side check} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    puts [format "cts_repair: %s at %s: worst %.1f ps, total %.1f ps" $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
