source flow/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance and fanout are repaired in LVT at both corners.
set_dont_use $fast_cells
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# SLVT is freed here, so that it enters only where a path needs it. Hold waits for the clock
# tree, because ideal clocks show it wrongly.
unset_dont_use $fast_cells
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $flow_build/reports
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $reports/place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $reports/place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

foreach {corner side check} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    puts [format "detail_place: %s at %s: worst %.1f ps, total %.1f ps" $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

set cells 0
set fast 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match $fast_cells [$master getName]]} {
        incr fast
    }
}
puts [format "detail_place: %d cells, %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $fast / $cells}]]

write_db $::env(OUTPUT_ODB)
