source flow/settings.tcl

set misses 0

proc figure {name value target ok} {
    global misses
    if {$ok} {
        set verdict ok
    } else {
        set verdict MISS
        incr misses
    }
    puts [format "%-34s %-28s %-26s %s" $name $value $target $verdict]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# DATABASES
# The placed design, and the floorplan that the flow sized from synthesis.
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$flow_build/2_1_floorplan.odb"}]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
puts "check_floorplan: [file normalize $::env(INPUT_ODB)], floorplan [file normalize $floorplan_odb]"

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
figure "outline ratio" [format "%.3f (%.2f x %.2f um)" $ratio $die_width $die_height] "$aspect_ratio +- 0.05" \
    [expr {abs($ratio - $aspect_ratio) <= 0.05}]

# KEEP-OUT
# The hard placement blockage at the north-east corner of the die.
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    figure "keep-out" none "north-east corner" 0
    set kx1 [$die xMax]
    set ky1 [$die yMax]
    set keepout_fraction_found 0.0
} else {
    set kx1 [$keepout xMin]
    set ky1 [$keepout yMin]
    set keepout_fraction_found [expr {double([$keepout getDX]) * [$keepout getDY] / ([$die dx] * double([$die dy]))}]
    figure "keep-out" [format "%.2f x %.2f um, %.1f%% of die" [expr {[$keepout getDX] / double($dbu)}] \
        [expr {[$keepout getDY] / double($dbu)}] [expr {100 * $keepout_fraction_found}]] \
        "[expr {100 * $keepout_fraction}]% +- 2%" [expr {abs($keepout_fraction_found - $keepout_fraction) <= 0.02}]
}
set kx2 [$die xMax]
set ky2 [$die yMax]

set cells_inside 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
        incr cells_inside
        if {$cells_inside <= 5} {
            puts "    [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
        }
    }
}
figure "cells in keep-out" $cells_inside 0 [expr {$cells_inside == 0}]

set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx1 $ky1 $kx2 $ky2]} {
        incr rows_inside
    }
}
figure "rows in keep-out" $rows_inside 0 [expr {$rows_inside == 0}]

# Wires, vias and pins on M1 to M7, of any net.
set low_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend low_layers [$tech findLayer $name]
}
set shapes_inside 0
# Opcodes of the wire decoder (dbWireCodec.h). Path, junction, short and virtual wire (0 to 3)
# set the layer.
set wire_layer_last 3
set wire_point 4
set wire_tech_via 7
set wire_point_ext 5
set wire_end 12

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach layer $layers {
                if {$layer in $low_layers && [overlaps $box $kx1 $ky1 $kx2 $ky2]} {
                    incr shapes_inside
                    break
                }
            }
        }
    }
    # Signal wires run on M2 to M7 only, and the keep-out reaches the die's corner, so a
    # wire enters it only if one of its points lies inside.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        for {set opcode [$decoder next]} {$opcode != $wire_end} {set opcode [$decoder next]} {
            if {$opcode != $wire_point && $opcode != $wire_point_ext} {
                continue
            }
            lassign [$decoder getPoint] x y
            if {$x > $kx1 && $x < $kx2 && $y > $ky1 && $y < $ky2} {
                incr shapes_inside
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] in $low_layers && [overlaps $box $kx1 $ky1 $kx2 $ky2]} {
                incr shapes_inside
            }
        }
    }
}
figure "M1-M7 shapes in keep-out" $shapes_inside 0 [expr {$shapes_inside == 0}]

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set unblocked {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    if {$name ni $blocked} {
        lappend unblocked $name
    }
}
figure "keep-out routing blockages" [expr {[llength $unblocked] ? "missing on $unblocked" : "M1-M7"}] M1-M7 \
    [expr {[llength $unblocked] == 0}]

# UTILIZATION AT THE FLOORPLAN
# Cell and macro area from synthesis over the core less the keep-out.
set design_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set free [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
foreach blockage [$floorplan_block getBlockages] {
    set box [$blockage getBBox]
    set overlap_x [expr {min([$box xMax], [$floorplan_core xMax]) - max([$box xMin], [$floorplan_core xMin])}]
    set overlap_y [expr {min([$box yMax], [$floorplan_core yMax]) - max([$box yMin], [$floorplan_core yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
        set free [expr {$free - double($overlap_x) * $overlap_y}]
    }
}
set floorplan_utilization [expr {$design_area / $free}]
figure "utilization at floorplan" [format "%.1f%%" [expr {100 * $floorplan_utilization}]] \
    "[expr {100 * $utilization}]% +- 2%" [expr {abs($floorplan_utilization - $utilization) <= 0.02}]

# MACROS
set count(fakeram7_128x64) 0
set count(fakeregfile_32x46) 0
set withdrawn 0
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster fakeram7_64x256] ne "NULL"} {
        incr withdrawn
    }
}
set facing_wrong {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists count([$master getName])]} {
        incr count([$master getName])
    } elseif {[$master getName] eq "fakeram7_64x256"} {
        incr withdrawn
    }

    # The side the signal pins face, from their shapes against the macro's centre.
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
    }
    set facing [expr {$pin_x / $pins > $centre ? "east" : "west"}]
    set wanted [expr {[string match u_out_reorder/* $name] ? "west" : "east"}]
    if {$facing ne $wanted} {
        lappend facing_wrong "$name faces $facing"
    }
}
figure "fakeram7_128x64 macros" $count(fakeram7_128x64) 16 [expr {$count(fakeram7_128x64) == 16}]
figure "fakeregfile_32x46 macros" $count(fakeregfile_32x46) 8 [expr {$count(fakeregfile_32x46) == 8}]
figure "fakeram7_64x256 (withdrawn)" $withdrawn 0 [expr {$withdrawn == 0}]
figure "macro pins facing their logic" "[expr {24 - [llength $facing_wrong]}] of 24" "24 of 24" \
    [expr {[llength $facing_wrong] == 0}]
foreach miss $facing_wrong {
    puts "    $miss"
}

# PINS
# Each port's side, from its pin's place on the die edge.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set wrong_side {}
set clk_offset ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$pin_box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$pin_box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    set wanted ""
    if {[regexp {^(clk|rst_n|bin_.*)$} $name]} {
        set wanted west
    } elseif {[regexp {^llr_} $name]} {
        set wanted east
        if {$y >= $ky1} {
            lappend wrong_side "$name is not below the keep-out"
        }
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set wanted north
        if {$x >= $kx1} {
            lappend wrong_side "$name is not west of the keep-out"
        }
    } elseif {[regexp {^h} $name]} {
        set wanted south
        foreach box $macro_boxes {
            if {[$box yMin] <= [$core yMin] + $dbu && $x >= [$box xMin] && $x <= [$box xMax]} {
                lappend wrong_side "$name is not between macro columns"
            }
        }
    }
    if {$wanted eq ""} {
        lappend wrong_side "$name has no side in the plan"
    } elseif {$side ne $wanted} {
        lappend wrong_side "$name is $side, not $wanted"
    }
    if {$name eq "clk"} {
        set clk_offset [expr {abs($y - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
    }
}
figure "pins on their sides" [expr {[llength $wrong_side] ? "[llength $wrong_side] misplaced" : "all"}] all \
    [expr {[llength $wrong_side] == 0}]
foreach miss [lrange $wrong_side 0 19] {
    puts "    $miss"
}
figure "clk from middle of west edge" [expr {$clk_offset eq "" ? "no pin" : [format "%.2f um" $clk_offset]}] "<= 1 um" \
    [expr {$clk_offset ne "" && $clk_offset <= 1.0}]

# SCAN CHAINS
# Each chain is traced from scan_in through SI and QN, and through any buffers, to scan_out.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan input or scan_out port reached from a net through buffers and inverters.
proc next_in_chain {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chains_found 0
set chained 0
set chain_problems {}
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        lappend chain_problems "scan_in\[$chain\] does not exist"
        continue
    }
    set wanted_clock [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
    set length 0
    set last ""
    set next [next_in_chain [$input getNet]]
    set ended 0
    while {[llength $next] == 1} {
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set ended [expr {[$item getName] eq "scan_out\[$chain\]"}]
            break
        }
        set flop [$item getInst]
        set source [clock_source [$flop findITerm CLK]]
        if {$source ne $wanted_clock} {
            lappend chain_problems "chain $chain holds [$flop getName] on '$source'"
        }
        incr length
        set last $flop
        if {$length > $scan_flops} {
            break
        }
        set next [next_in_chain [[$flop findITerm QN] getNet]]
    }
    if {!$ended} {
        lappend chain_problems "chain $chain does not reach scan_out\[$chain\] alone (stops after $length flops)"
        continue
    }
    if {$last ne "" && [regexp {(^|/)u_(reset_)?sync_[^/]*/stage1} [string map {\\ {}} [$last getName]]]} {
        lappend chain_problems "chain $chain ends on the first stage [$last getName]"
    }
    incr chains_found
    incr chained $length
    if {$chain != $fabric_chain} {
        lappend core_lengths $length
    }
    puts [format "    chain %2d: %4d flops on %s" $chain $length $wanted_clock]
}
figure "scan chains" $chains_found $scan_chains [expr {$chains_found == $scan_chains}]
figure "scan flops in chains" "$chained of $scan_flops" "all" [expr {$chained == $scan_flops && $scan_flops > 0}]
if {[llength $core_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    figure "clk chain balance" "lengths differ by $spread" "<= 2" [expr {$spread <= 2}]
}
figure "chain domains and ends" [expr {[llength $chain_problems] ? "[llength $chain_problems] problems" : "clean"}] \
    "clk 0-[expr {$scan_chains - 2}], hclk $fabric_chain" [expr {[llength $chain_problems] == 0}]
foreach problem [lrange $chain_problems 0 19] {
    puts "    $problem"
}

# ROUTING LAYERS
# The flow's signal layers lie within M1 to M7 and reach M7, and no signal wire is above it.
set layer_names {M1 M2 M3 M4 M5 M6 M7}
lassign $signal_layers bottom top
figure "signal layers (flow settings)" "$bottom-$top" "within M1-M7, top M7" \
    [expr {$bottom in $layer_names && $top eq "M7"}]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $wire_end} {set opcode [$decoder next]} {
        set layer NULL
        if {$opcode <= $wire_layer_last} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $wire_tech_via} {
            set layer [[$decoder getTechVia] getTopLayer]
        }
        if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} {
            incr high_wires
        }
    }
}
figure "signal wires above M7" $high_wires 0 [expr {$high_wires == 0}]

# RESULT
if {$misses} {
    puts "check_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: PASS"
