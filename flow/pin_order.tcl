read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# EDGES
# Each signal port has one pin on the die's edge. Its position is the pin's centre, counted
# along the edge from the south-west corner. The supplies are straps on M9, in the abstract.
set edges {west east south north}
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        error "pin_order: $name is on no edge of the die"
    }
    if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
    set direction [string tolower [$term getIoType]]
    set layer [[$box getTechLayer] getName]
    lappend rows [list $name $direction $edge $layer $position [lsearch $edges $edge]]
}

# ORDER
# Pins are counted along each edge from its south or west end, starting at 1.
set rows [lsort -real -index 4 $rows]
set rows [lsort -integer -index 5 $rows]

set output $::env(OUTPUT_PINS)
set stream [open $output w]
puts $stream "port,direction,edge,order,layer,position_um"
set order 0
set previous_edge {}
foreach row $rows {
    lassign $row name direction edge layer position
    if {$edge ne $previous_edge} {
        set order 0
        set previous_edge $edge
    }
    incr order
    puts $stream [format "%s,%s,%s,%d,%s,%.3f" $name $direction $edge $order $layer $position]
}
close $stream

foreach edge $edges {
    lappend counts "$edge [llength [lsearch -all -index 2 $rows $edge]]"
}
puts "pin_order: [llength $rows] ports ([join $counts {, }]) in $output"
