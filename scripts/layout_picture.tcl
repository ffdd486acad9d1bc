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

# An ECO's cells, when a list of them is given, are drawn as markers 2.5 um wide on top.
set eco_cells [dict create]
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    set stream [open $::env(ECO_CELLS)]
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] ne ""} {
            dict set eco_cells [string trim $line] 1
        }
    }
    close $stream
}
set marker [expr {1.25 * $dbu}]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[dict exists $eco_cells $name]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $out "eco [expr {($x - $marker) / double($dbu)}] [expr {($y - $marker) / double($dbu)}] [expr {($x + $marker) / double($dbu)}] [expr {($y + $marker) / double($dbu)}]"
        continue
    }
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
