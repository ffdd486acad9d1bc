# GAP FILL
# The placer's filler_placement ignores fill and decaps that stand already (they are spacers
# to it), so after an ECO it would place new fill over them. gap_fill instead fills only the
# given row spans, less whatever stands in them now, with plain fill of the flavour given for
# each span, widest first. A span is {x1 y x2 flavour} in database units.
proc gap_fill {spans plain_cells prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Plain fill by flavour, widest first
    set by_flavour {}
    foreach name $plain_cells {
        regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "gap_fill: no master $name"
        }
        dict lappend by_flavour $flavour [list [$master getWidth] $master]
    }
    dict for {flavour list} $by_flavour {
        dict set by_flavour $flavour [lsort -integer -decreasing -index 0 $list]
    }

    # Rows by their y
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }

    # What stands in each row now
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set placed 0
    set left_open 0
    foreach span $spans {
        lassign $span x1 y x2 flavour
        if {![dict exists $rows $y]} {
            error "gap_fill: no row at y = $y"
        }
        set row ""
        foreach candidate [dict get $rows $y] {
            lassign $candidate row_x1 row_x2 site orient
            if {$x1 >= $row_x1 && $x2 <= $row_x2} {
                set row $candidate
                break
            }
        }
        if {$row eq ""} {
            error "gap_fill: span $x1 to $x2 at y = $y lies in no row"
        }
        lassign $row row_x1 row_x2 site orient

        # Free intervals of the span, on the site grid
        set busy {}
        if {[dict exists $taken $y]} {
            foreach interval [dict get $taken $y] {
                lassign $interval a b
                if {$a < $x2 && $b > $x1} {
                    lappend busy $interval
                }
            }
        }
        set busy [lsort -integer -index 0 $busy]
        set cursor $x1
        set free {}
        foreach interval $busy {
            lassign $interval a b
            if {$a > $cursor} {
                lappend free [list $cursor [expr {min($a, $x2)}]]
            }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $x2} {
            lappend free [list $cursor $x2]
        }

        foreach interval $free {
            lassign $interval a b
            set a [expr {$row_x1 + (($a - $row_x1 + $site - 1) / $site) * $site}]
            set b [expr {$row_x1 + (($b - $row_x1) / $site) * $site}]
            while {$a < $b} {
                set chosen ""
                foreach entry [dict get $by_flavour $flavour] {
                    lassign $entry width master
                    if {$a + $width <= $b} {
                        set chosen $entry
                        break
                    }
                }
                if {$chosen eq ""} {
                    incr left_open [expr {$b - $a}]
                    break
                }
                lassign $chosen width master
                set inst [odb::dbInst_create $block $master ${prefix}[incr placed]]
                $inst setOrient $orient
                $inst setLocation $a $y
                $inst setPlacementStatus PLACED
                dict lappend taken $y [list $a [expr {$a + $width}]]
                set a [expr {$a + $width}]
            }
        }
    }
    if {$left_open} {
        error "gap_fill: $left_open database units of row left without fill"
    }
    return $placed
}
