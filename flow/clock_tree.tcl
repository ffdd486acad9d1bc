source flow/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK WIRES
# The platform estimates clock wires at about 51 ohm/um. The tree is routed on M4 to M7, so
# it is estimated on M5.
set_wire_rc -clock -layer $clock_estimate_layer

# MACRO CLOCK PINS
# The tree builder puts the memories on a macro tree of their own, which clocks them far ahead
# of their registers. Their clock pins are taken off before the tree is built, and the next
# stage hangs them on the register tree at a chosen depth.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend macro_clock_pins [$inst getName] [[$iterm getMTerm] getName] [$net getName]
        $iterm disconnect
    }
}
puts "clock_tree: [expr {[llength $macro_clock_pins] / 3}] macro clock pins taken off the tree"
set report [open $flow_build/reports/macro_clock_pins.txt w]
foreach {inst pin net} $macro_clock_pins {
    puts $report "$inst $pin $net"
}
close $report

# TREE
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

# LONG LEAVES
# The tree builder leaves some small gated trees with leaves that span 60 to 100 um, or that
# stand across a memory column from their registers, and their far clock pins then miss the
# slew limit. Such a leaf is cut in two along its longer side, each half driven by its own
# copy of the buffer placed at the centre of its pins, until no leaf spans more than this.
set leaf_span 30.0
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
set split 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[lsearch -exact [lmap iterm $sinks {string match BUF* [[[$iterm getInst] getMaster] getName]}] 1] < 0} {
        if {[llength $sinks] > 1} {
            lappend leaves [list [$driver getInst] $sinks]
        }
        continue
    }

    # A register hung straight on a branch far from its driver gets a leaf buffer of its own,
    # which puts it at the depth of its neighbours.
    lassign [pin_centre $driver] driver_x driver_y
    foreach iterm $sinks {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] getType] ne "CORE" || [string match clkload* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [pin_centre $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_span * $dbu / 2} {
            continue
        }
        set name [[$driver getInst] getName]_part[incr split]
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffers] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $net
        [$copy findITerm Y] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}

set moved 0
set cut {}
while {[llength $leaves]} {
    set leaves [lassign $leaves leaf]
    lassign $leaf buffer sinks
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    if {$width + $height > $leaf_span * $dbu && [llength $sinks] > 1} {
        set axis [expr {$width >= $height ? 0 : 1}]
        set ordered [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [pin_centre $iterm] $axis] $iterm}]]
        set half [expr {[llength $ordered] / 2}]
        set near [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 1}]
        set far [lmap pair [lrange $ordered $half end] {lindex $pair 1}]

        set name [$buffer getName]_part[incr split]
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setPlacementStatus PLACED
        dict set cut [$buffer getName] 1
        dict set cut $name 1
        lappend leaves [list $buffer $near] [list $copy $far]
        continue
    }

    # Centre of the leaf's pins
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > $leaf_span * $dbu / 2 || [dict exists $cut [$buffer getName]]} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr moved
    }
}
puts "clock_tree: $split leaf buffers added, $moved leaf buffers moved to their pins"

# LEGALISATION
estimate_parasitics -placement
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_ODB)

# REPORTS
estimate_parasitics -placement
set reports $flow_build/reports
report_clock_skew > $reports/clock_tree_skew.txt

set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr buffers
    }
}
puts "clock_tree: $buffers tree cells"
