source flow/load.tcl

# load.tcl has already stopped the run if a constraint matched nothing.
set failures {}
puts "ci_checks: every name in the constraints matches"

# UNCONSTRAINED ENDPOINTS
set report $flow_build/reports/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set text [read $stream]
close $stream
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
    set unconstrained $count
}
puts "ci_checks: $unconstrained unconstrained endpoints"
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints (see $report)"
}

# MACROS
# Each lies in the core, on the manufacturing grid, fixed, clear of the keep-out and of each other.
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set boxes {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name is outside the core"
    }
    foreach other [concat [list [list keep-out $keepout]] $boxes] {
        lassign $other other_name other_box
        if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
            [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
            lappend failures "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}
puts "ci_checks: $macros macros checked"

# SUPPLIES
# Every cell's supply pins are on VDD and VSS, and each net's grid is joined up.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr loose
            if {$loose <= 10} {
                puts "ci_checks: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
puts "ci_checks: $loose supply pins unconnected"
if {$loose} {
    lappend failures "$loose supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "the $net grid: $message"
    }
}

# RESULT
if {[llength $failures]} {
    foreach failure $failures {
        puts "ci_checks: FAIL $failure"
    }
    error "ci_checks: [llength $failures] checks failed"
}
puts "ci_checks: PASS"
