source flow/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# SYNTHESIS BUFFERS AND TIE CELLS
remove_buffers
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# LANE COLUMNS
# The tables are mirrored, so their pins face east and each lane's box starts at its column's
# west edge and grows east.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_lane\[(\d)\]\.u_lane/u_estimator/gen_table\[0\]\.u_table_ram/u_macro$} $name -> lane]} {
        set column($lane) [[$inst getBBox] xMin]
    }
}
set column(4) [expr {[$core xMax] - round($east_strip * $dbu)}]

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
# cells of its own group, so each lane gets one box with its memories and taps in the group.
# Each box holds the lane's share of the block's free row area, so the lanes and the shared
# logic outside them stand at the same density.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_free [free_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
for {set lane 0} {$lane < 4} {incr lane} {
    set left $column($lane)
    set limit $column([expr {$lane + 1}])
    set bottom [$core yMin]
    set top [$core yMax]
    if {$limit > [$keepout xMin]} {
        set top [$keepout yMin]
    }
    set needed [expr {$core_free * $lane_area($lane) / $total_area}]
    set low $left
    set high $limit
    while {$high - $low > $site_width} {
        set middle [expr {($low + $high) / 2}]
        if {[free_area $left $bottom $middle $top] < $needed} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set right [expr {$left + (($high - $left + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {min($right, $limit)}]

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
puts [format "lane_regions_trial: block cell density %.3f" [expr {$total_area / $core_free}]]

# BLOCKAGES
# The placer charges every placement blockage in the block to each region, wherever it stands.
# The rows are already cut under each blockage, so the top level still sees those sites as
# blocked. The blockages are taken out for global placement and put back after it.
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# PLACEMENT
# Buffers that timing-driven repair adds during placement join the top level, never a region,
# so the lanes' buffers would be pushed out of their boxes. The repair is kept virtual, and
# placement keeps only the net weights it gives.
global_placement -timing_driven -routability_driven -density $placement_density -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0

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
