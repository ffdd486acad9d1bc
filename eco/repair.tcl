set ::clock_tree_built 1
source flow/load.tcl
source flow/port_references.tcl
source flow/gap_fill.tcl
source eco/procs.tcl

set db [ord::get_db]
set reports $flow_build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
if {![grt::have_routes]} {
    error "repair: the database holds no global route"
}

# START CELLS
# Every cell that the splice did not add is a start cell.
set added [dict create]
set stream [open $::env(SPLICE_CELLS)]
# Names hold backslashes, so lines are split on spaces rather than read as lists.
foreach line [split [read $stream] "\n"] {
    lassign [split $line " "] kind name
    if {$kind eq "added"} {
        dict set added $name 1
    }
}
close $stream

# TARGETS
# The bars are release 1.1's: setup +12.9 ps at SS and hold +10 ps at every corner. When the
# routed splice misses them on its extracted wires, one round repairs with the routed repair's
# margins over them: hold on the ECO's endpoints and on every start endpoint within 1 ps of a
# bar, with the start nets of those paths free to take buffers; then only the changed nets are
# routed again. Its result is judged on every endpoint by the mode reports after this stage and
# by the final stage. One round only, since the session's hold false paths stay once set.
set repair_setup_margin 16
set repair_hold_margin 12
set repair_setup_target 12.9
set repair_hold_target 10
set repair_rounds 1
set repair_hold_passes 3

extract_routed $flow_build/7_2_repair.spef
align_port_references
lassign [report_figures repair "routed splice"] worst_setup worst_hold electrical
set met [expr {$worst_setup >= $repair_setup_target && $worst_hold >= $repair_hold_target && $electrical == 0}]

for {set round 1} {!$met && $round <= $repair_rounds} {incr round} {
    # Every placed cell, the splice's included, is held and locked, so the round only adds hold
    # buffers and moves nothing that the splice placed.
    set start_names [dict create]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
            dict set start_names [$inst getName] 1
        }
    }
    lassign [missed_endpoints [expr {$repair_setup_target + 1}] [expr {$repair_hold_target + 1}]] missed free_nets
    puts "repair: round $round, [llength $missed] endpoints under the hold bar and [dict size $free_nets] start nets of missed paths freed"
    set fill_before [record_fill]
    remove_fillers
    global_route -start_incremental

    # REPAIR
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    repair_new $start_names $repair_setup_margin $repair_hold_margin $repair_hold_passes $missed $free_nets
    report_figures repair "round $round, repaired, estimated, hold on the ECO's endpoints"

    # CHANGED CELLS
    # A new or resized cell, or one the legaliser moved; the place it left is filled again.
    set changed {}
    set gap_spans {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name]} {
            lappend changed $inst
            dict set added $name 1
        } elseif {[dict get $before $name] ne $now} {
            lappend changed $inst
            lassign [dict get $before $name] old_master x y
            regexp {_ASAP7_75t_([A-Z]+)$} $old_master -> flavour
            lappend gap_spans [list $x $y [expr {$x + [[$db findMaster $old_master] getWidth]}] $flavour]
        }
    }

    route_changed $changed $reports repair_$round
    lappend gap_spans {*}[restore_fill $fill_before $changed]
    detail_route_changed $reports repair_$round
    check_antennas -report_file $reports/repair_antennas.txt
    puts "repair: [gap_fill $gap_spans $plain_fill_cells ECO_REPAIR_FILL_${round}_] plain fill cells in [llength $gap_spans] gaps"
    check_placement -verbose
    global_connect

    extract_routed $flow_build/7_2_repair.spef
    report_figures repair "round $round, routed, hold on the ECO's endpoints"
}
if {$round == 1} {
    puts "repair: the routed splice meets the bars, so nothing is repaired"
}

# REPORTS
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 3 > $reports/repair_hold_$corner.txt
}
report_checks -path_delay max -scenes ss -group_path_count 3 > $reports/repair_setup_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.txt
set stream [open $reports/repair_cells.txt w]
foreach name [lsort [dict keys $added]] {
    puts $stream $name
}
close $stream

write_db $::env(OUTPUT_ODB)
