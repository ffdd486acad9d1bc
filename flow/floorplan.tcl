source flow/load.tcl

# DESIGN AREA
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set design_area [expr {$cell_area + $macro_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, together %.1f um2" $cell_area $macro_area $design_area]

# OUTLINE
# The die has the set aspect ratio and the keep-out the same shape at a tenth of its area.
# Bisection on the die height finds the core area, less the keep-out, at the target utilization.
set keepout_scale [expr {sqrt($keepout_fraction)}]
set free_needed [expr {$design_area / $utilization}]
set low 10.0
set high 2000.0
while {$high - $low > 0.01} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$aspect_ratio * $height}]
    set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
    set keepout_in_core [expr {($keepout_scale * $width - $core_margin) * ($keepout_scale * $height - $core_margin)}]
    if {$core - $keepout_in_core < $free_needed} {
        set low $height
    } else {
        set high $height
    }
}

# The four table macros of lane 3 stand under the keep-out, flush with the south core edge,
# so the die is never lower than that stack allows.
set table_master [[ord::get_db] findMaster fakeram7_128x64]
set stack_height [expr {4.0 * [$table_master getHeight] / $dbu}]
set lowest [expr {($stack_height + 2 * $core_margin) / (1 - $keepout_scale)}]
if {$high < $lowest} {
    puts [format "floorplan: WARNING the area gives a die %.2f um high, below the %.2f um the macro stack needs" $high $lowest]
    set high $lowest
}

# Core edges snap to rows (0.27 um) and sites (0.054 um), on a 2-row step so the rails pair up.
set row_height 0.27
set site_width 0.054
set core_height [expr {ceil(($high - 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil(($aspect_ratio * $high - 2 * $core_margin) / $site_width) * $site_width}]

# FIXED OUTLINE
# The die is sized from die_area instead: its height from that area at the set ratio,
# snapped as above, and its width the widest that then fits. The sizing above only reports
# the die that the synthesis alone would give. Closure run M's synthesis gave a die 1.6 um
# narrower, on which the power grid left the east memories' VDD pins unconnected (PSM-0069).
puts [format "floorplan: the synthesis alone gives a die %.3f x %.3f um" \
    [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set high [expr {max(sqrt($die_area / $aspect_ratio), $lowest)}]
set core_height [expr {ceil(($high - 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {floor(($die_area / $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

# KEEP-OUT
# The process monitor's corner takes no cell and no signal, and only the M8 and M9 straps cross
# it. Its left edge snaps to sites. Its lower edge stands half a row above a row boundary, so
# that the rail along that boundary stays outside it.
set keepout_width [expr {round($keepout_scale * $die_width / $site_width) * $site_width}]
set keepout_height [expr {round($keepout_scale * $die_height / $row_height) * $row_height - $row_height / 2}]
set keepout_left [expr {$die_width - $keepout_width}]
set keepout_bottom [expr {$die_height - $keepout_height}]
set box [list \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]

odb::dbBlockage_create $block {*}$box
cut_rows_at $box

foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
}

# RESULT
set core_area [expr {$core_width * $core_height}]
set keepout_core [expr {($keepout_width - $core_margin) * ($keepout_height - $core_margin)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, ratio %.3f" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "floorplan: keep-out %.3f x %.3f um at (%.3f, %.3f), %.1f%% of the die" \
    $keepout_width $keepout_height $keepout_left $keepout_bottom \
    [expr {100.0 * $keepout_width * $keepout_height / ($die_width * $die_height)}]]
puts [format "floorplan: utilization %.1f%% of %.1f um2 (core less keep-out)" \
    [expr {100.0 * $design_area / ($core_area - $keepout_core)}] [expr {$core_area - $keepout_core}]]

write_db $::env(OUTPUT_ODB)
