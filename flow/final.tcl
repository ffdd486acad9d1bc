set ::clock_tree_built 1
source flow/load.tcl

set reports $flow_build/reports
set final $flow_build/6_final

# SUPPLY STRAPS
# The platform gives M8 and M9 no resistance, which stops power analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

write_db $final.odb

# NETLIST AND LAYOUT
# The netlist leaves out the cells that have no logic: taps, fill and decaps.
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $final.v
write_def $final.def

# PARASITICS
# The kit has one set of extraction rules, so every corner's file comes from one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner $corners {
    write_spef ${final}_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner ${final}_$corner.spef
}

# REPORTS
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $reports/final_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt
report_power -scene ss > $reports/final_power_ss.txt
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        set scene [sta::find_scene $corner]
        puts [format "final: %s at %s: worst %.1f ps, total %.1f ps" $check $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
