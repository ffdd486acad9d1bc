# SLOW CLOCK NETS
# A clock net whose buffer loads miss the slew limit on the routed wires is cut in two along
# the longer side of its loads. Its driver keeps the half whose centre is nearer to it, and a
# clone of the driver on the same input nets, placed beside it, drives the other half. The cut
# adds no stage. (In closure run K the cut put a new stage after the driver instead, and six
# bit-loading registers on port paths came out 93 ps after the mean, against the clocks
# check's 48.8 ps. Tried on run K's routed database with placement estimates, a clone beside
# the driver moved the 24 clock pins below one such net by -20 to +18 ps; a clone at the
# centre of its half, by +5 to +55 ps, from its long input wire.)
proc slow_clock_nets {report} {
    global block
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream

    # Timer names drop the database's escapes, so buffers are looked up by their plain name.
    set buffers [dict create]
    foreach inst [$block getInsts] {
        set input [$inst findITerm A]
        if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL" &&
            [[$input getNet] getSigType] eq "CLOCK"} {
            dict set buffers [string map {\\ {}} [$inst getName]] $inst
        }
    }
    set nets [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)/A\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        if {![dict exists $buffers $name]} {
            continue
        }
        set net [[[dict get $buffers $name] findITerm A] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc split_clock_net {net} {
    global block
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [buffer_clock_port $net]
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_centre $iterm] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {[llength $sinks] < 2} {
        return {}
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index $axis $sinks]
    set half [expr {[llength $ordered] / 2}]
    set groups [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
    set centres [lmap group $groups {group_centre $group}]

    # The driver keeps the half whose centre is nearer to it.
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] dx dy
    set distances [lmap centre $centres {
        expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}
    }]
    set moved [expr {[lindex $distances 0] <= [lindex $distances 1] ? 1 : 0}]

    # The clone takes every input net of the driver (a clock gate's enable and test enable too).
    set name [$driver_inst getName]_clone[incr ::clock_slew_splits]
    set clone [odb::dbInst_create $block [$driver_inst getMaster] $name]
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    foreach sink [lindex $groups $moved] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $clone_net
    }
    # The old wire still reaches the pins that moved, so it goes; the net is routed again.
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $clone setLocation $dx $dy
    $clone setPlacementStatus PLACED
    return [list $clone]
}

proc group_centre {group} {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    return [list $x $y]
}

# A clock port's net is driven by the constraints' weak driving cell, so it gets one root
# buffer beside the port, ahead of all its loads, which delays every register of the clock
# alike.
proc buffer_clock_port {net} {
    global block clock_root_buffer
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
        return {}
    }
    set port [lindex $ports 0]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    set name [$net getName]_port_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $buffer_net
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $buffer]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_slew_splits 0
