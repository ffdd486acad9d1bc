set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
source flow/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# SHIFT HOLD
# Shift bypasses the reset synchronisers, so rst_n keeps a hold check at their first stages
# there, which func waives. The other stages repair func only, so these paths are repaired
# here with shift's constraints. The extra uncertainty at those registers alone is the margin
# for routed wires, so that no other path gets buffers.
# Placed, the flow read this path 40 ps better than sign-off read it routed, and the delay
# costs nothing in func, where rst_n has a core cycle.
set shift_hold_margin 60
set reset_clock_pins [get_pins {u_reset_sync_core/stage1*/CLK u_reset_sync_core_fabric/stage1*/CLK}]
set_clock_uncertainty -hold $shift_hold_margin $reset_clock_pins

set scene [sta::find_scene ff]
puts [format "shift_hold: before repair, hold at ff: worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
repair_timing -hold -hold_margin 0
puts [format "shift_hold: after repair, hold at ff: worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]

# LEGALISATION
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_ODB)

# REPORTS
set reports $flow_build/reports
estimate_parasitics -placement
report_checks -path_delay min -scenes {ss ff} -through [get_ports rst_n] -group_path_count 4 -format full_clock_expanded > $reports/shift_hold.txt
foreach {corner side check} {ss min hold ff min hold} {
    set scene [sta::find_scene $corner]
    puts [format "shift_hold: %s at %s: worst %.1f ps, total %.1f ps" $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
