# PORT REFERENCES
# The constraints count each port's delays from a register near its clock's mean arrival
# (at_mean_arrival in constraints/core.sdc and fabric.sdc). A flow session picks that register
# once, when it reads the constraints, before any wire is extracted, and one for all its
# corners. Sign-off picks it at each corner, in a session of that corner alone, after
# extraction. In run G the flow's reference for clk arrived 3.6 ps later at FF than sign-off's,
# so the bin port path bin_data[36] read +12.0 ps of hold here against +8.4 ps at sign-off.
#
# align_port_references runs after extraction. For each clock and each loaded corner it finds
# the register that sign-off would take (the one whose rising latency, midway between early and
# late, is nearest the corner's mean), and compares it with this session's reference: where this
# session's reference is later (early arrival), input hold reads too well by the difference;
# where it is earlier (late arrival), output hold does. The ports' minimum delays, 0 in the
# constraints, are then lowered by the largest such difference over the corners, so that repair
# sees hold on the port paths no better than sign-off will. Setup at the ports is left as read.
# It changes only this session, never the constraints.

proc reference_arrival {pin clock corner side} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $clock $corner rise]
    if {![dict exists $found $key]} {
        error "port_references: no $side arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [dict get $found $key]
}

proc align_port_references {} {
    global mode
    set groups [list \
        clk $::core [list $::bins $::core_chains $::test_controls] [list $::llrs $::core_chain_outputs] \
        hclk $::fabric [list $::ahb_inputs [get_ports {scan_in[15]}]] [list $::ahb_outputs [get_ports {scan_out[15]}]]]
    set applied {}
    foreach {clock words inputs outputs} $groups {
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "port_references: the constraints give $clock no reference pin"
        }
        set reference [lindex $words $at+1]
        if {$clock eq "hclk" && $mode eq "flow"} {
            lappend inputs [get_ports scan_en]
        }
        lassign [::clock_arrival::measure $clock] name pins means
        if {[dict size $means] == 0} {
            error "port_references: $clock has no measured latency"
        }

        # The register nearest the mean at each corner, as at_mean_arrival takes it alone.
        set best {}
        dict for {pin corner_times} $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $name]} {
                continue
            }
            dict for {corner time} [dict get $rising $name] {
                set off [expr {abs($time - [dict get $means $corner])}]
                if {![dict exists $best $corner] || $off < [lindex [dict get $best $corner] 0]} {
                    dict set best $corner [list $off $pin]
                }
            }
        }

        set input_allowance 0.0
        set output_allowance 0.0
        foreach corner [dict keys $means] {
            if {![dict exists $best $corner]} {
                error "port_references: no register for $clock at $corner"
            }
            set other [lindex [dict get $best $corner] 1]
            set input_late [expr {[reference_arrival $reference $name $corner min] - [reference_arrival $other $name $corner min]}]
            set output_early [expr {[reference_arrival $other $name $corner max] - [reference_arrival $reference $name $corner max]}]
            puts [format "port_references: %s at %s: reference %s, sign-off's %s; inputs %+.1f ps, outputs %+.1f ps" \
                $name $corner [get_full_name $reference] [get_full_name $other] \
                [sta::time_sta_ui $input_late] [sta::time_sta_ui $output_early]]
            set input_allowance [expr {max($input_allowance, [sta::time_sta_ui $input_late])}]
            set output_allowance [expr {max($output_allowance, [sta::time_sta_ui $output_early])}]
        }
        foreach ports $inputs {
            set_input_delay {*}$words -min [expr {-$input_allowance}] -add_delay $ports
        }
        foreach ports $outputs {
            set_output_delay {*}$words -min [expr {-$output_allowance}] -add_delay $ports
        }
        puts [format "port_references: %s: input minimum delay %.1f ps, output minimum delay %.1f ps" \
            $name [expr {-$input_allowance}] [expr {-$output_allowance}]]
        lappend applied $name $input_allowance $output_allowance
    }
    return $applied
}
