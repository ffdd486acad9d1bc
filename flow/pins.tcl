source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_left [expr {[$keepout xMin] / double($dbu)}]
set keepout_bottom [expr {[$keepout yMin] / double($dbu)}]

proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc macro_box {pattern} {
    global block dbu
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $boxes
}

# Pins of one side go in the given order, spread evenly over a stretch of the edge and on the
# tracks of their layer, two tracks apart at least.
proc place_row {pins side from to {skip {}}} {
    global die_width die_height pin_layer_west_east pin_layer_south_north
    if {$side in {west east}} {
        set layer $pin_layer_west_east
        set size {0.24 0.024}
    } else {
        set layer $pin_layer_south_north
        set size {0.024 0.24}
    }
    set track 0.048
    set offset 0.012
    set first [expr {int(ceil(($from - $offset) / $track))}]
    set last [expr {int(floor(($to - $offset) / $track))}]
    set slots {}
    for {set index $first} {$index <= $last} {incr index} {
        set position [expr {$offset + $index * $track}]
        if {$skip eq "" || abs($position - $skip) > 4 * $track} {
            lappend slots $position
        }
    }
    set step [expr {[llength $slots] / [llength $pins]}]
    if {$step < 2 || [llength $pins] > [llength $slots] / 2} {
        error "pins: [llength $pins] pins do not fit on the $side edge between $from and $to um"
    }
    set slot [expr {([llength $slots] - $step * ([llength $pins] - 1)) / 2}]
    foreach pin $pins {
        set position [lindex $slots $slot]
        switch $side {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr slot $step
    }
}

# WEST: CLOCK, RESET AND BINS
# clk sits at the middle of the edge. The bins come in through the gap between the two halves
# of the input buffer column, since the macros block M4 in front of them.
set middle [expr {0.012 + round(($die_height / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $pin_layer_west_east -location [list 0 $middle] -pin_size {0.24 0.024} -force_to_die_boundary

set gap_bottom 0.0
set gap_top $die_height
foreach box [macro_box u_in_reorder/*] {
    lassign $box x1 y1 x2 y2
    if {$y2 <= $middle} {
        set gap_bottom [expr {max($gap_bottom, $y2)}]
    } else {
        set gap_top [expr {min($gap_top, $y1)}]
    }
}
set west_pins [concat rst_n bin_valid bin_sos [port_bits bin_data*]]
place_row $west_pins west [expr {$gap_bottom + 0.5}] [expr {$gap_top - 0.5}] $middle

# EAST: LLRS
# Between the output buffer column, which blocks M4 at the edge, and the keep-out.
set output_top 0.0
foreach box [macro_box u_out_reorder/*] {
    set output_top [expr {max($output_top, [lindex $box 3])}]
}
set east_pins [concat llr_valid llr_sos [port_bits llr_data*]]
place_row $east_pins east [expr {$output_top + 0.5}] [expr {$keepout_bottom - 0.5}]

# SOUTH: AHB-LITE
# In the south-west, between the table macros of lanes 0 and 1, near the AHB slave and queue.
set lane0_right [lindex [lindex [macro_box {gen_lane\[0\]*}] 0] 2]
set lane1_left [lindex [lindex [macro_box {gen_lane\[1\]*}] 0] 0]
set south_pins [concat hclk hresetn hsel hwrite hready [port_bits htrans*] [port_bits hsize*] [port_bits haddr*] \
    [port_bits hwdata*] hreadyout hresp [port_bits hrdata*]]
place_row $south_pins south [expr {$lane0_right + 0.5}] [expr {$lane1_left - 0.5}]

# NORTH: TEST
# West of the keep-out, near the middle of the block.
set north_pins [concat scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
place_row $north_pins north [expr {$keepout_left / 2 - 10}] [expr {$keepout_left / 2 + 10}]

# RESULT
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "pins: [$bterm getName] was not placed"
    }
}
puts "pins: [llength [$block getBTerms]] pins placed"

write_db $::env(OUTPUT_ODB)
