read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# CELL IN THE KEEP-OUT
set keepout [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        $inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
        puts "damage: [$inst getName] moved into the keep-out"
        break
    }
}

# TABLE MACRO FACING AWAY FROM ITS LANE
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "damage: [$inst getName] turned to R0"
        break
    }
}

# BROKEN CHAIN
set input [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$input getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
        puts "damage: [[$iterm getInst] getName] no longer takes scan_in\[3\]"
        break
    }
}

# WIRES IN THE KEEP-OUT AND ABOVE M7
# One M3 supply shape and one M3 signal wire of two points inside the keep-out (three shapes),
# and one signal wire on M8 at the middle of the die, outside the keep-out.
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set m8 [$tech findLayer M8]
set kx [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set ky [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set supply [$block findNet VDD]
set swire [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $swire $m3 $kx $ky [expr {$kx + 1000}] [expr {$ky + 72}] STRIPE
puts "damage: an M3 shape of VDD in the keep-out"

set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    if {$wired == 0} {
        $encoder newPath $m3 ROUTED
        $encoder addPoint $kx [expr {$ky + 1000}]
        $encoder addPoint [expr {$kx + 2000}] [expr {$ky + 1000}]
        puts "damage: an M3 wire of [$net getName] in the keep-out"
    } else {
        set die [$block getDieArea]
        set cx [expr {([$die xMin] + [$die xMax]) / 2}]
        set cy [expr {([$die yMin] + [$die yMax]) / 2}]
        $encoder newPath $m8 ROUTED
        $encoder addPoint $cx $cy
        $encoder addPoint $cx [expr {$cy + 2000}]
        puts "damage: an M8 wire of [$net getName] at the middle of the die"
    }
    $encoder end
    if {[incr wired] == 2} {
        break
    }
}

write_db $::env(OUTPUT_ODB)
