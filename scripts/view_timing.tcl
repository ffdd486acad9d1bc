source flow/settings.tcl
set_thread_count $threads

set side $::env(SIDE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set figures [open $::env(OUTPUT) w]

# LIBRARIES AND LAYOUT VIEWS
suppress_message STA 1212
suppress_message STA 1140
foreach file $corner_files($corner) {
    read_liberty $file
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach file {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform_dir/lef/$file
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# DESIGN
# The flat side is the block's own netlist and parasitics. The top side is one instance of the
# abstract and the timing model, as a chip reads them.
if {$side eq "flat"} {
    read_verilog $views/dmap.v
    link_design dmap
    read_spef $views/dmap_$corner.spef
} else {
    read_lef $views/dmap.lef
    read_liberty $views/dmap_$corner.lib
    read_verilog $::env(TOP_NETLIST)
    link_design dmap_top
}

# CONSTRAINTS
# The flat side reads the block's func constraints with the port delays, loads, drivers and
# derates held back, as write_timing_model sets them aside. The top reads the clocks only,
# because everything else names cells inside the block.
set port_clocks [dict create]
set output_load 0.0
set held_derates {}
set held_drivers {}
if {$side eq "flat"} {
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    rename set_load sdc_set_load
    rename set_driving_cell sdc_set_driving_cell
    rename set_timing_derate sdc_set_timing_derate
    proc port_delay {args} {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        foreach port [lindex $args end] {
            dict set ::port_clocks [get_name $port] [get_name $clock]
        }
    }
    interp alias {} set_input_delay {} port_delay
    interp alias {} set_output_delay {} port_delay
    proc set_load {args} {
        set ::output_load [lindex $args end-1]
    }
    proc set_driving_cell {args} {
        lappend ::held_drivers $args
    }
    proc set_timing_derate {args} {
        lappend ::held_derates $args
    }
    rename set_case_analysis sdc_set_case_analysis
    proc set_case_analysis {value ports} {
        foreach port $ports {
            dict set ::port_clocks [get_name $port] constant
        }
        sdc_set_case_analysis $value $ports
    }
    read_sdc $views/dmap_func.sdc
    foreach command {set_input_delay set_output_delay set_load set_driving_cell set_timing_derate set_case_analysis} {
        rename $command {}
        rename sdc_$command $command
    }
    puts $figures "load\t$output_load"
} else {
    set stream [open $views/dmap_func.sdc]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis) } $line]} {
            eval $line
        }
    }
    close $stream
    set stream [open $::env(FLAT_FIGURES)]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            load {set output_load [lindex $fields 1]}
            port {dict set port_clocks [lindex $fields 1] [lindex $fields 3]}
        }
    }
    close $stream
}

# PORT BUDGETS
# Every port is timed from or to its clock's ideal edge, so each figure is the block's own part.
foreach port [get_ports *] {
    set name [get_name $port]
    if {![dict exists $port_clocks $name] || [dict get $port_clocks $name] in {- constant untimed}} {
        continue
    }
    set clock [get_clocks [dict get $port_clocks $name]]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
        set_load $output_load $port
    }
}

# FIGURES
# Setup and hold are the margins that the port needs ahead of and after its clock edge at the
# boundary, worst over the registers it reaches, counted as write_timing_model counts them. The
# path's own arrival is used, without the launching edge, which a crossing moves off time 0.
# Clock-to-output is the latest and the earliest arrival at the port.
proc time_ps {value} {
    format %.3f [sta::time_sta_ui $value]
}

proc edge_name {clock_edge} {
    expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}
}

proc port_figures {suffix} {
    global figures
    foreach port [get_ports *] {
        set name [get_name $port]
        if {[get_property $port direction] eq "input"} {
            foreach edge {rise fall} {
                set worst [dict create]
                foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                        -group_path_count 100000 -endpoint_path_count 1] {
                    set clock [get_name [$end target_clk]]-[edge_name [$end target_clk_edge]]
                    set arrival [[$end path] arrival]
                    set latency [$end target_clk_delay]
                    if {[$end min_max] eq "max"} {
                        set check setup
                        set margin [expr {$arrival - $latency + [$end margin]}]
                    } else {
                        set check hold
                        set margin [expr {$latency - $arrival + [$end margin]}]
                    }
                    set key [list $check $clock]
                    if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
                        dict set worst $key $margin
                    }
                }
                dict for {key margin} $worst {
                    dict set ::figured $name 1
                    lassign $key check clock
                    puts $figures "figure\t$name\t$check$suffix\t$edge\t$clock\t[time_ps $margin]"
                }
            }
        } else {
            foreach edge {rise fall} {
                foreach {side check} {max output_max min output_min} {
                    set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
                    foreach end $ends {
                        dict set ::figured $name 1
                        set clock [get_name [get_property $end startpoint_clock]]
                        puts $figures "figure\t$name\t$check$suffix\t$edge\t$clock\t[time_ps [$end data_arrival_time]]"
                    }
                }
            }
        }
    }
}

# Insertion delay is the clock's earliest and latest arrival at a register or memory clock pin on
# the flat side, and the model's internal clock latency on the top side, which only the latency
# report shows.
proc insertion_figures {suffix} {
    global figures side
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set insertion [dict create]
        if {$side eq "flat"} {
            foreach edge {rise fall} {
                set edge_time [sta::time_sta_ui [$clock time $edge]]
                set earliest {}
                set latest {}
                foreach pin [all_registers -clock_pins -clock $clock] {
                    lappend earliest [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
                    lappend latest [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
                }
                dict set insertion $edge [list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
            }
        } else {
            sta::redirect_string_begin
            report_clock_latency -include_internal_latency -clocks $clock -digits 3
            set text [sta::redirect_string_end]
            foreach edge {rise fall} {
                set start [string first "$edge -> $edge" $text]
                set part [expr {$start < 0 ? "" : [string range $text $start end]}]
                if {[regexp {\n *([-0-9.]+) +([-0-9.]+) internal clock latency} $part -> earliest latest]} {
                    dict set insertion $edge [list $earliest $latest]
                }
            }
        }
        dict for {edge times} $insertion {
            lassign $times earliest latest
            puts $figures "figure\t$name\tinsertion_min$suffix\t$edge\t$name\t[format %.3f $earliest]"
            puts $figures "figure\t$name\tinsertion_max$suffix\t$edge\t$name\t[format %.3f $latest]"
        }
    }
}

set figured [dict create]
port_figures {}
insertion_figures {}

# PORTS
# A timed port without figures is marked untimed where no path reaches it at all, such as the
# tied read-data bits and an unread input, so that the check can tell it from a port whose
# constraint is missing.
if {$side eq "flat"} {
    foreach port [get_ports *] {
        set name [get_name $port]
        set clock [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : "-"}]
        set direction [get_property $port direction]
        if {$clock ni {- constant} && ![dict exists $figured $name]} {
            set through [expr {$direction eq "input" ? "-from" : "-to"}]
            if {![llength [find_timing_paths $through $port -unconstrained -path_delay min_max]]} {
                set clock untimed
            }
        }
        puts $figures "port\t$name\t$direction\t$clock"
    }
}

# HELD-BACK CONSTRAINTS
# On the flat side the constraints' derates and then, without them, the clock ports' drivers are
# put back, to show what the models leave to the top.
if {$side eq "flat"} {
    foreach derate $held_derates {
        set_timing_derate {*}$derate
    }
    port_figures _ocv
    insertion_figures _ocv
    unset_timing_derate
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports [get_name $clock]
    }
    foreach driver $held_drivers {
        foreach port [lindex $driver end] {
            if {[get_name $port] in $clock_ports} {
                set_driving_cell {*}[lrange $driver 0 end-1] $port
            }
        }
    }
    insertion_figures _driver
}
close $figures
