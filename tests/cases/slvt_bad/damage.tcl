read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# EVERY OTHER LVT CELL TO SLVT
set candidates 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr candidates
    if {$candidates % 2} {
        continue
    }
    set fast [$db findMaster [string range $name 0 end-1]SL]
    if {$fast ne "NULL" && [$inst swapMaster $fast]} {
        incr swapped
    }
}
puts "damage: $swapped of $candidates LVT logic cells swapped to SLVT"

write_db $::env(OUTPUT_ODB)
