source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]

# The keep-out is the hard placement blockage that the floorplan left at the north-east corner.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_left [expr {[$keepout xMin] / double($dbu)}]
set keepout_bottom [expr {[$keepout yMin] / double($dbu)}]

# MACROS BY ROLE
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_in_reorder/gen_bank\[(\d)\]\.u_buffer_ram/u_macro$} $name -> bank]} {
        set input_buffer($bank) $inst
    } elseif {[regexp {^u_out_reorder/gen_bank\[(\d)\]\.u_buffer_ram/u_macro$} $name -> bank]} {
        set output_buffer($bank) $inst
    } elseif {[regexp {^gen_lane\[(\d)\]\.u_lane/u_estimator/gen_table\[(\d)\]\.u_table_ram/u_macro$} $name -> lane table]} {
        set table_macro($lane,$table) $inst
    } else {
        error "macros: [$inst getName] has no place in the plan"
    }
}
if {[array size input_buffer] != 4 || [array size output_buffer] != 4 || [array size table_macro] != 16} {
    error "macros: expected 4 input buffers, 4 output buffers and 16 table macros"
}

set buffer_master [[ord::get_db] findMaster fakeregfile_32x46]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set table_master [[ord::get_db] findMaster fakeram7_128x64]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# Every macro has its pins on its left edge. MY turns them to face east, R0 leaves them west.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# INPUT BUFFERS
# A column flush with the west core edge, pins east towards the input registers and the read
# crossbar. The column splits at the middle of the edge, where clk and the bins come in.
set entry_gap [expr {$macro_gap_min + 2.16}]
set middle [expr {$core_bottom + $core_height / 2}]
set lower_start [expr {$middle - $entry_gap / 2 - 2 * $buffer_height - $macro_stack_gap}]
set upper_start [expr {$middle + $entry_gap / 2}]
put_macro $input_buffer(0) $core_left $lower_start MY
put_macro $input_buffer(1) $core_left [expr {$lower_start + $buffer_height + $macro_stack_gap}] MY
put_macro $input_buffer(2) $core_left $upper_start MY
put_macro $input_buffer(3) $core_left [expr {$upper_start + $buffer_height + $macro_stack_gap}] MY

# OUTPUT BUFFERS
# A column from the east and south core edges under the keep-out, pins west towards the
# lanes and the output registers.
for {set bank 0} {$bank < 4} {incr bank} {
    put_macro $output_buffer($bank) [expr {$core_right - $buffer_width}] [expr {$core_bottom + $bank * ($buffer_height + $macro_stack_gap)}] R0
}

# LANE COLUMNS
# Lanes 0 to 3 fill the core between the west and east strips from west to east. Each column is
# as wide as gives every lane the same area for its logic, once its four macros and its share
# of the keep-out are taken out.
proc free_area {left right macros} {
    global core_height keepout_left core_top keepout_bottom table_width table_height
    set overlap [expr {max(0.0, $right - max($left, $keepout_left))}]
    return [expr {($right - $left) * $core_height - $macros * $table_width * $table_height \
        - $overlap * ($core_top - $keepout_bottom)}]
}
set lanes_left [expr {$core_left + $west_strip}]
set lanes_right [expr {$core_right - $east_strip}]
set lane_free [expr {[free_area $lanes_left $lanes_right 16] / 4}]

set column_left $lanes_left
for {set lane 0} {$lane < 4} {incr lane} {
    set low $column_left
    set high $lanes_right
    while {$high - $low > 0.01} {
        set middle [expr {($low + $high) / 2}]
        if {[free_area $column_left $middle 4] < $lane_free} {
            set low $middle
        } else {
            set high $middle
        }
    }
    puts [format "macros: lane %d column %.2f to %.2f um" $lane $column_left $high]

    # Four table macros stacked from the south core edge, pins east towards the lane.
    for {set table 0} {$table < 4} {incr table} {
        put_macro $table_macro($lane,$table) $column_left [expr {$core_bottom + $table * ($table_height + $macro_stack_gap)}] MY
    }
    if {4 * $table_height + 3 * $macro_stack_gap > $keepout_bottom - $core_bottom && $column_left + $table_width > $keepout_left} {
        error "macros: the table stack of lane $lane runs into the keep-out"
    }
    set column_left $high
}

# NARROW GAPS
# Rows in a gap under the minimum width get no tap, so the gap is blocked. Each macro side looks
# for the nearest core edge, macro or keep-out facing it.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend obstacles [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
set gap_limit [expr {round($macro_gap_min * $dbu)}]

proc block_gap {x1 y1 x2 y2} {
    global block dbu
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
        cut_rows_at [list $x1 $y1 $x2 $y2]
        puts [format "macros: gap blocked at (%.3f %.3f) (%.3f %.3f)" \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
}

set gaps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x1 y1 x2 y2
    set edges [list \
        east [expr {[$core xMax] - $x2}] west [expr {$x1 - [$core xMin]}] \
        north [expr {[$core yMax] - $y2}] south [expr {$y1 - [$core yMin]}]]
    foreach {side distance} $edges {
        if {$distance > 0 && $distance < $gap_limit} {
            switch $side {
                east { block_gap $x2 $y1 [$core xMax] $y2 }
                west { block_gap [$core xMin] $y1 $x1 $y2 }
                north { block_gap $x1 $y2 $x2 [$core yMax] }
                south { block_gap $x1 [$core yMin] $x2 $y1 }
            }
            incr gaps
        }
    }
    foreach obstacle $obstacles {
        lassign $obstacle ox1 oy1 ox2 oy2
        if {$ox1 == $x1 && $oy1 == $y1} {
            continue
        }
        set overlap_x [expr {min($x2, $ox2) > max($x1, $ox1)}]
        set overlap_y [expr {min($y2, $oy2) > max($y1, $oy1)}]
        if {$overlap_y && $ox1 >= $x2 && $ox1 - $x2 > 0 && $ox1 - $x2 < $gap_limit} {
            block_gap $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}]
            incr gaps
        }
        if {$overlap_x && $oy1 >= $y2 && $oy1 - $y2 > 0 && $oy1 - $y2 < $gap_limit} {
            block_gap [expr {max($x1, $ox1)}] $y2 [expr {min($x2, $ox2)}] $oy1
            incr gaps
        }
    }
}
puts "macros: $gaps narrow gaps blocked"

# ROWS AND TAPS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x 0 -halo_width_y 0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $::env(OUTPUT_ODB)
