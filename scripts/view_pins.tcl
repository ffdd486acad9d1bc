source flow/settings.tcl

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach file {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform_dir/lef/$file
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF_FILE)
read_lef $::env(VIEWS)/dmap.lef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set abstract [[ord::get_db] findMaster dmap]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set results [open $::env(OUTPUT) w]

proc result {text verdict} {
    puts $::results [format "%-64s %s" $text $verdict]
}

proc area {set} {
    set total 0.0
    foreach rect [odb::getRectangles $set] {
        set total [expr {$total + double([$rect dx]) * [$rect dy]}]
    }
    return [expr {$total / $::dbu / $::dbu}]
}

proc shape {layer x1 y1 x2 y2} {
    format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}] \
        [expr {$x2 / $::dbu}] [expr {$y2 / $::dbu}]
}

# PINS
# The abstract counts from the die's lower-left corner.
set die_x [$die xMin]
set die_y [$die yMin]
set layout_pins [dict create]
foreach term [$block getBTerms] {
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [shape [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] \
                [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
    }
    dict set layout_pins [$term getName] [lsort $shapes]
}
set abstract_pins [dict create]
foreach term [$abstract getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set abstract_pins [$term getName] [lsort $shapes]
}

set differing 0
foreach name [lsort -unique [concat [dict keys $layout_pins] [dict keys $abstract_pins]]] {
    if {![dict exists $abstract_pins $name]} {
        result "pin $name: not in the abstract" MISS
    } elseif {![dict exists $layout_pins $name]} {
        result "pin $name: not in the DEF" MISS
    } elseif {[dict get $abstract_pins $name] ne [dict get $layout_pins $name]} {
        result "pin $name: DEF [lindex [dict get $layout_pins $name] 0], abstract [lindex [dict get $abstract_pins $name] 0]" MISS
    } else {
        continue
    }
    incr differing
}
result "pins: [dict size $layout_pins] in the DEF, [dict size $abstract_pins] in the abstract, $differing differ" \
    [expr {$differing ? "MISS" : "ok"}]

# OUTLINE
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set abstract_width [expr {[$abstract getWidth] / $dbu}]
set abstract_height [expr {[$abstract getHeight] / $dbu}]
result [format "size: DEF %.3f x %.3f um, abstract %.3f x %.3f um" $width $height $abstract_width $abstract_height] \
    [expr {$width == $abstract_width && $height == $abstract_height ? "ok" : "MISS"}]

# COVERS
# M1 to M7 must be covered outside the keep-out and open inside it, and M8 and M9 over the whole
# die, all but the pins. The openings around the pins leave the M9 cover near 99%, so 95% is
# required. No cover may lie on a pin of its layer.
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [odb::newSetFromRect [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
            [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
}
if {$keepout eq ""} {
    result "keep-out: no placement blockage in the DEF's north-east corner" MISS
    set keepout [odb::newSetFromRect 0 0 0 0]
}
set whole_die [odb::newSetFromRect 0 0 [$die dx] [$die dy]]
set outside_keepout [odb::subtractSet $whole_die $keepout]

foreach level {1 2 3 4 5 6 7 8 9} {
    set layer [$tech findRoutingLayer $level]
    set cover [odb::newSetFromRect 0 0 0 0]
    foreach box [$abstract getObstructions] {
        if {[$box getTechLayer] eq $layer} {
            set cover [odb::orSet $cover [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    set pins [odb::newSetFromRect 0 0 0 0]
    foreach term [$abstract getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    set pins [odb::orSet $pins [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }
    set region [expr {$level <= 7 ? $outside_keepout : $whole_die}]
    set open_region [odb::subtractSet $region $pins]
    set covered [expr {100.0 * [area [odb::andSet $cover $open_region]] / [area $open_region]}]
    set in_keepout [area [odb::andSet $cover $keepout]]
    set on_pins [area [odb::andSet $cover $pins]]
    set verdict ok
    if {$covered < 95.0 || $on_pins > 0 || ($level <= 7 && $in_keepout > 0)} {
        set verdict MISS
    }
    result [format "cover %s: %.2f%% of its region, %.3f um2 in the keep-out, %.3f um2 on pins" \
        [$layer getName] $covered $in_keepout $on_pins] $verdict
}
close $results
