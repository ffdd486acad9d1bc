set ::clock_tree_built 1
source flow/load.tcl

set reports $flow_build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
    error "detail_route: the database holds no global route"
}

# ROUTING
detailed_route \
    -output_drc $reports/detail_route_drc.rpt \
    -output_maze $flow_build/logs/maze.log \
    -droute_end_iter $detail_route_iterations \
    -drc_report_iter_step 5 \
    -verbose 1

check_antennas -report_file $reports/detail_route_antennas.txt
write_db $::env(OUTPUT_ODB)
