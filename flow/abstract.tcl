source flow/settings.tcl

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set whole_die [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# KEEP-OUT
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    error "abstract: no placement blockage in the north-east corner of the die"
}
set outside_keepout [odb::subtractSet $whole_die $keepout]

# LAYOUT
# The abstract writer merges every cell, wire and obstruction into the OBS, and the wires that
# end on a pin would cover it again. They are removed in this session, so the OBS holds only the
# covers drawn below. The pins stay as they are.
foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# PIN OPENINGS
# Each pin, signal or supply, is cut out of its layer's cover with one spacing around it, so that
# a top's wire or via can land on it without touching the cover.
set openings [dict create]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            if {![dict exists $openings $name]} {
                dict set openings $name [odb::newSetFromRect 0 0 0 0]
            }
            set opening [odb::bloatSet [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                [$layer getSpacing]]
            dict set openings $name [odb::orSet [dict get $openings $name] $opening]
        }
    }
}

# COVERS
# M1 to M7 and the implants are covered outside the keep-out, which stays open for the chip's
# process monitor. The M8 and M9 supply mesh crosses the keep-out, so both are covered over the
# whole die. Pad stays open for the chip's bumps.
set top_signal_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    set type [$layer getType]
    set level [$layer getRoutingLevel]
    if {$type eq "IMPLANT" || ($type eq "ROUTING" && $level <= $top_signal_level)} {
        set cover $outside_keepout
    } elseif {$type eq "ROUTING" && $level <= $supply_level} {
        set cover $whole_die
    } else {
        continue
    }
    if {[dict exists $openings [$layer getName]]} {
        set cover [odb::subtractSet $cover [dict get $openings [$layer getName]]]
    }
    foreach rect [odb::getRectangles $cover] {
        odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# A bloat factor of 0 keeps the writer from merging the covers across the openings.
write_abstract_lef -bloat_factor 0 $::env(VIEWS)/dmap.lef
mark_generated $::env(VIEWS)/dmap.lef "#" "" flow/abstract.tcl
puts "abstract: [llength [$block getBTerms]] pins, [llength [$block getObstructions]] cover rectangles in $::env(VIEWS)/dmap.lef"
