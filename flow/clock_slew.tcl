# SLOW CLOCK NETS
# A clock net whose buffer loads miss the slew limit on the routed wires is cut in two along
# the longer side of its loads, each half driven by a new copy of the net's driver at the
# centre of its pins. The gated trees of the bit-loading words reach registers across the
# whole block, and their top nets are the ones that need it. The added stage delays only
# those registers' clocks, which the hold and setup repair that follows takes in.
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

    set master [[$driver getInst] getMaster]
    set added {}
    foreach group [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set name [[$driver getInst] getName]_slew[incr ::clock_slew_splits]
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $net
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend added $copy
    }
    return $added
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
