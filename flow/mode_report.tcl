set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(REPORT_MODE)
source flow/load.tcl

set reports $flow_build/reports
set stem $::env(REPORT_STEM)_$::SIGNOFF_MODE
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# FIGURES
# Each mode's constraints as sign-off reads them, on the extracted routed wires. The flow's
# own stages close the flow mode, in which scan_en is free. In shift, OpenSTA drops the data
# hold checks of the scan flops and passes no edge through a clock gate held open, so these
# shift figures leave out paths that sign-off times.
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
        puts [format "%s: %s at %s: worst %.1f ps, total %.1f ps" $stem $check $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_electrical.txt
set stream [open $reports/${stem}_electrical.txt]
puts [format "%s: slew, capacitance and fanout: %d violations" $stem [regexp -all -line {\(VIOLATED\)$} [read $stream]]]
close $stream

# PATHS
foreach corner [lsearch -all -inline -regexp $corners {^(ss|ff)$}] {
    report_checks -path_delay max -scenes $corner -group_path_count 3 > $reports/${stem}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 3 > $reports/${stem}_hold_$corner.txt
}
