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

write_db $::env(OUTPUT_ODB)
