if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/check_views.tcl VIEWS DEF WORK"
    exit 2
}
lassign $argv views def work
file mkdir $work
set report [open $work/report.txt w]

proc say {line} {
    puts $line
    puts $::report $line
}

proc finish {verdict} {
    say "check-views: $verdict"
    close $::report
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# TOLERANCE
# The models are the same timer's figures on the same parasitics, so setup, hold and insertion
# delay agree to rounding. Clock-to-output is read from the model's table at the top's load,
# without the block's own wire to the pin, and comes out about 0.3 ps early. We allow 2 ps.
set tolerance 2.0
set corners {ss ff}

# INPUTS
set inputs [list $views/dmap.lef $views/dmap.v $views/dmap_func.sdc $def]
foreach corner $corners {
    lappend inputs $views/dmap_$corner.lib $views/dmap_$corner.spef
}
set missing {}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {![info exists ::env(PLATFORM_DIR)]} {
    lappend missing "environment variable PLATFORM_DIR"
}
if {[auto_execok openroad] eq ""} {
    lappend missing openroad
}
if {[llength $missing]} {
    say "missing: [join $missing {, }]"
    finish FAIL
}
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) $work
}

# SESSIONS
# Each session is an OpenROAD run of its own. The two flat sessions are the heavy ones and run
# side by side, the rest one at a time.
set threads [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]
set failed_sessions {}

proc start_session {name script settings} {
    global threads work
    set ::session_start($name) [clock seconds]
    set command [list env NUM_CORES=$threads {*}$settings openroad -exit -no_init -no_splash -threads $threads \
        -log $work/$name.log $script >& $work/$name.out]
    return [open |$command w]
}

proc wait_session {name pipe} {
    if {[catch {close $pipe} message]} {
        lappend ::failed_sessions $name
        say "session $name failed: [lindex [split $message \n] 0] (log in $::work/$name.out)"
    } else {
        say "session $name: [expr {[clock seconds] - $::session_start($name)}] s"
    }
}

set started [clock seconds]
set pipes {}
foreach corner $corners {
    dict set pipes flat_$corner [start_session flat_$corner scripts/view_timing.tcl \
        [list SIDE=flat CORNER=$corner VIEWS=$views OUTPUT=$work/flat_$corner.txt]]
}
dict for {name pipe} $pipes {
    wait_session $name $pipe
}
wait_session pins [start_session pins scripts/view_pins.tcl \
    [list VIEWS=$views DEF_FILE=$def OUTPUT=$work/pins.txt]]

# The top netlist is one instance of the block, with its ports taken from the block's netlist.
set buses [dict create]
if {[file exists $work/flat_ss.txt]} {
    set stream [open $work/flat_ss.txt]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] kind name direction
        if {$kind ne "port"} {
            continue
        }
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    close $stream
}
set top [open $work/dmap_top.v w]
puts $top "module dmap_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $top "  [dict get $directions $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
}
puts $top "  dmap u_dmap ([join $connections {, }]);"
puts $top "endmodule"
close $top

foreach corner $corners {
    if {"flat_$corner" in $failed_sessions} {
        continue
    }
    wait_session top_$corner [start_session top_$corner scripts/view_timing.tcl \
        [list SIDE=top CORNER=$corner VIEWS=$views OUTPUT=$work/top_$corner.txt \
        TOP_NETLIST=$work/dmap_top.v FLAT_FIGURES=$work/flat_$corner.txt]]
}
say "sessions: [expr {[clock seconds] - $started}] s, [llength $failed_sessions] failed"

# FIGURES
proc read_figures {file} {
    set figures [dict create]
    if {![file exists $file]} {
        return $figures
    }
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "figure"} {
            dict set figures [lrange $fields 1 4] [lindex $fields 5]
        }
    }
    close $stream
    return $figures
}

proc port_class {name} {
    foreach {pattern class} {
        {^bin_}         bins
        {^llr_}         llrs
        {^(rst_n|hresetn)$} resets
        {^h(readyout|resp|rdata)} ahb_outputs
        {^h}            ahb_inputs
        {^scan_in}      scan_in
        {^scan_out}     scan_out
        {^clk$}         clk
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return other
}

# The models carry one clock-to-output, the latest, so the earliest is shown but not judged.
set misses 0
set rows {}
set details {}
set checks {setup hold output_max output_min insertion_min insertion_max}
set shown {output_min}
foreach corner $corners {
    set flat [read_figures $work/flat_$corner.txt]
    set model [read_figures $work/top_$corner.txt]
    if {![dict size $flat] || ![dict size $model]} {
        say "$corner: no figures from the flat or the top session"
        incr misses
        continue
    }
    # Every timed port must have figures, so a constraint that went missing cannot pass.
    set figured [dict create]
    foreach key [dict keys $flat] {
        dict set figured [lrange $key 0 1] 1
    }
    set untimed {}
    set stream [open $work/flat_$corner.txt]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] kind name direction clock
        if {$kind eq "port" && $clock eq "untimed"} {
            lappend untimed $name
        }
        if {$kind ne "port" || $clock in {- constant untimed}} {
            continue
        }
        set check [expr {$direction eq "input" ? "setup" : "output_max"}]
        if {![dict exists $figured [list $name $check]]} {
            lappend details [format "%-3s %-16s %-14s no figure on the flat side MISS" $corner $name $check]
            incr misses
        }
    }
    close $stream
    say "$corner: [llength $untimed] ports that no path reaches: [join $untimed { }]"
    set keys [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
    foreach key $keys {
        lassign $key name check edge clock
        if {$check ni $checks} {
            continue
        }
        set class [port_class $name]
        if {$class eq "clk" || [string match insertion* $check]} {
            set class clocks
        }
        set group [list $corner $class $check]
        if {![dict exists $flat $key] || ![dict exists $model $key]} {
            set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "-"}]
            set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : "-"}]
            lappend details [format "%-3s %-16s %-14s %-5s %-10s flat %9s top %9s no counterpart MISS" \
                $corner $name $check $edge $clock $flat_value $model_value]
            dict lappend rows $group MISS
            incr misses
            continue
        }
        set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
        dict lappend rows $group $difference
        if {abs($difference) > $tolerance && $check ni $shown} {
            lappend details [format "%-3s %-16s %-14s %-5s %-10s flat %9.3f top %9.3f diff %7.3f MISS" \
                $corner $name $check $edge $clock [dict get $flat $key] [dict get $model $key] $difference]
            incr misses
        }

        # What the models leave out: the constraints' derates, and the clock ports' drivers.
        foreach suffix {_ocv _driver} {
            set held [list $name $check$suffix $edge $clock]
            if {[dict exists $flat $held]} {
                dict lappend rows [list $corner $class $check$suffix] \
                    [expr {[dict get $model $key] - [dict get $flat $held]}]
            }
        }
    }
}

# TABLE
say [format "%-3s %-12s %-20s %6s %10s %s" corner class figure count worst verdict]
foreach group [lsort [dict keys $rows]] {
    lassign $group corner class check
    set values [dict get $rows $group]
    set numbers [lsearch -all -inline -not -exact $values MISS]
    set worst 0.0
    foreach value $numbers {
        if {abs($value) > abs($worst)} {
            set worst $value
        }
    }
    if {[regexp {_(ocv|driver)$} $check] || $check in $shown} {
        set verdict info
    } elseif {[llength $numbers] < [llength $values] || abs($worst) > $tolerance} {
        set verdict MISS
    } else {
        set verdict ok
    }
    say [format "%-3s %-12s %-20s %6d %10.3f %s" $corner $class $check [llength $values] $worst $verdict]
}
say "worst is the top's figure less the flat one in ps; tolerance $tolerance ps; info rows are not judged"

# PINS
if {[file exists $work/pins.txt]} {
    set stream [open $work/pins.txt]
    set pin_rows 0
    while {[gets $stream line] >= 0} {
        incr pin_rows
        if {[string match *MISS $line]} {
            lappend details $line
            incr misses
        } else {
            say $line
        }
    }
    close $stream
    if {$pin_rows == 0} {
        say "pins: no figures"
        incr misses
    }
} else {
    say "pins: no figures"
    incr misses
}

foreach line $details {
    say $line
}
if {$misses || [llength $failed_sessions]} {
    say "$misses misses, [llength $failed_sessions] failed sessions"
    finish FAIL
}
finish PASS
