source flow/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# SYNTHESIS BUFFERS AND TIE CELLS
remove_buffers
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# LANE COLUMNS
# The tables are mirrored, so their pins face east. Each lane's box starts at the pin edge of
# its own tables and ends at the pin edge of the next lane's tables.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout_area 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$area > $keepout_area} {
        set keepout_area $area
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set output_edge [$core xMax]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_lane\[(\d)\]\.u_lane/u_estimator/gen_table\[0\]\.u_table_ram/u_macro$} $name -> lane]} {
        set pin_edge($lane) [[$inst getBBox] xMax]
    }
    if {[string match u_out_reorder/* $name] && [[$inst getMaster] isBlock]} {
        set output_edge [expr {min($output_edge, [[$inst getBBox] xMin])}]
    }
}

# CELL AREA
set fixed_cells {}
set total_area 0.0
foreach lane {0 1 2 3} {
    set lane_area($lane) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$inst isFixed]} {
        lappend fixed_cells $inst
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total_area [expr {$total_area + $area}]
    if {[regexp {^gen_lane\\?\[(\d)\\?\]\.u_lane/} [$inst getName] -> lane]} {
        set lane_area($lane) [expr {$lane_area($lane) + $area}]
    }
}

# FREE AREA
proc overlap {box x1 y1 x2 y2} {
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc free_area {x1 y1 x2 y2} {
    global block fixed_cells
    set area 0.0
    foreach row [$block getRows] {
        set area [expr {$area + [overlap [$row getBBox] $x1 $y1 $x2 $y2]}]
    }
    foreach inst $fixed_cells {
        set area [expr {$area - [overlap [$inst getBBox] $x1 $y1 $x2 $y2]}]
    }
    return $area
}

# REGIONS
# The placer treats a region as the bounding box of its boxes and counts as fixed only the
# cells of its own group, so every fixed cell inside a box joins that box's group. Lanes 0 to 2
# therefore hold the next lane's tables as obstacles. Lane 3 sits under the keepout and is
# widened east until it holds its share of the free row area at the block's cell density.
set core_free [free_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
for {set lane 0} {$lane < 4} {incr lane} {
    set left $pin_edge($lane)
    set bottom [$core yMin]
    set top [$core yMax]
    set needed [expr {$core_free * $lane_area($lane) / $total_area}]
    if {$lane < 3} {
        set right $pin_edge([expr {$lane + 1}])
    } else {
        set top [lindex $keepout 1]
        set low $left
        set high $output_edge
        while {$high - $low > 1} {
            set middle [expr {($low + $high) / 2}]
            if {[free_area $left $bottom $middle $top] < $needed} {
                set low $middle
            } else {
                set high $middle
            }
        }
        set right $high
    }
    set lane_box($lane) [list $left $bottom $right $top]

    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType $::env(REGION_TYPE)
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region lane_$lane]
    set count 0
    set fixed 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isFixed]} {
            if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
                $group addInst $inst
                incr fixed
            }
        } elseif {[string match "gen_lane\\\[$lane\\\].u_lane/*" [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    set box_free [free_area $left $bottom $right $top]
    puts [format "lane_regions_trial: lane %d box (%.3f %.3f) (%.3f %.3f) um, %d cells of %.1f um2, %d fixed, free %.1f um2 (needed %.1f), cell density %.3f" \
        $lane [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] \
        $count [expr {$lane_area($lane) / $dbu / $dbu}] $fixed \
        [expr {$box_free / $dbu / $dbu}] [expr {$needed / $dbu / $dbu}] [expr {$lane_area($lane) / $box_free}]]
}

# SHARED LOGIC REGIONS
# The top level sees every region as blocked, and its cells were pulled into those blocked bins
# by their nets to the lanes, so its overflow never settled. Every other cell therefore joins a
# region: the shared logic west of lane 0's pins and the output reorder east of lane 3, each
# beside its own buffers. The placer then drops the empty top level.
set shared_box(shared) [list [$core xMin] [$core yMin] $pin_edge(0) [$core yMax]]
set shared_box(output) [list [lindex $lane_box(3) 2] [$core yMin] [$core xMax] [lindex $keepout 1]]
foreach name {shared output} {
    lassign $shared_box($name) left bottom right top
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $::env(REGION_TYPE)
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    set count 0
    set fixed 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[$inst isFixed]} {
            if {[$inst getGroup] eq "NULL" && [$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
                $group addInst $inst
                incr fixed
            }
            continue
        }
        if {[string match gen_lane* $inst_name]} {
            continue
        }
        if {[string match u_out_reorder/* $inst_name] == ($name eq "output")} {
            $group addInst $inst
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set box_free [free_area $left $bottom $right $top]
    puts [format "lane_regions_trial: %s box (%.3f %.3f) (%.3f %.3f) um, %d cells of %.1f um2, %d fixed, free %.1f um2 (needed %.1f), cell density %.3f" \
        $name [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] \
        $count [expr {$area / $dbu / $dbu}] $fixed \
        [expr {$box_free / $dbu / $dbu}] [expr {$core_free * $area / $total_area / $dbu / $dbu}] [expr {$area / $box_free}]]
}
puts [format "lane_regions_trial: block cell density %.3f" [expr {$total_area / $core_free}]]

# BLOCKAGES
# The placer charges every placement blockage in the block to each region, wherever it stands.
# The rows are already cut under each blockage, so the top level still sees those sites as
# blocked. The blockages are taken out for global placement and put back after it. Lane 2's box
# reaches into the keepout's south-west corner, which regions do not see through rows, so that
# corner alone stays blocked. Every region is charged its area.
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
lassign $lane_box(2) left bottom right top
set corner [odb::dbBlockage_create $block [lindex $keepout 0] [lindex $keepout 1] $right $top]

# PLACEMENT
# Buffers that timing-driven repair adds during placement join the top level, never a region,
# and here the top level is dropped. The repair is kept virtual, and placement keeps only the
# net weights it gives.
global_placement -timing_driven -routability_driven -density $placement_density -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0

odb::dbBlockage_destroy $corner
foreach box $blockage_boxes {
    odb::dbBlockage_create $block {*}$box
}

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# LANE SPREAD
# Box of each lane's cells, whole and from the 5th to the 95th percentile in each axis.
for {set lane 0} {$lane < 4} {incr lane} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [string match "gen_lane\\\[$lane\\\].u_lane/*" [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set last [expr {[llength $xs] - 1}]
    set low [expr {round(0.05 * $last)}]
    set high [expr {round(0.95 * $last)}]
    puts [format "lane_regions_trial: lane %d cells x %.1f to %.1f (90%% %.1f to %.1f), y %.1f to %.1f (90%% %.1f to %.1f)" \
        $lane [lindex $xs 0] [lindex $xs end] [lindex $xs $low] [lindex $xs $high] \
        [lindex $ys 0] [lindex $ys end] [lindex $ys $low] [lindex $ys $high]]
}

if {[info exists ::env(OUTPUT_ODB)]} {
    write_db $::env(OUTPUT_ODB)
}
