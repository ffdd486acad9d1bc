# Writes one line per placed instance (group and box in um) for layout_picture.py.
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(OUTPUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        continue
    }
    puts $out "blockage [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set group macro
    } elseif {[regexp {^gen_lane\\?\[(\d)} $name -> lane]} {
        set group lane$lane
    } elseif {[string match u_in_reorder* $name]} {
        set group in_reorder
    } elseif {[string match u_out_reorder* $name]} {
        set group out_reorder
    } elseif {[regexp {^u_(ahb|write_queue|table_writer|schedule)} $name]} {
        set group control
    } else {
        set group other
    }
    set box [$inst getBBox]
    puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
exit
