source flow/settings.tcl
set_thread_count $threads

# LIBRARIES
# The kit's libraries time some output pins, and both corners read the memories' one view.
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
    foreach file $corner_files($corner) {
        read_liberty -corner $corner $file
    }
}

# DATABASE
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# A query in the constraints that matches nothing stops the stage.
set unmatched {}
proc note_unmatched {command code result operation} {
    if {$code == 0 && $result eq "" && [lsearch -exact $command -quiet] < 0} {
        lappend ::unmatched $command
    }
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    trace add execution $query leave note_unmatched
}
read_sdc constraints/dmap.sdc
foreach query $queries {
    trace remove execution $query leave note_unmatched
}
if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] queries match nothing: [join $unmatched {; }]"
}

# PARASITICS AND CELLS
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ROWS
# Rows are cut where a hard placement blockage stands, so that no tap or endcap lands inside it.
proc cut_rows_at {box} {
    global block
    lassign $box x1 y1 x2 y2
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set left_sites [expr {($x1 - $origin_x) / $pitch}]
        set right_start [expr {$origin_x + (($x2 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
        set right_sites [expr {([$bounds xMax] - $right_start) / $pitch}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $left_sites $pitch
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient $direction $right_sites $pitch
        }
    }
}
