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
