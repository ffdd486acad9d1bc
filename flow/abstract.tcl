source flow/settings.tcl

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]

# KEEP-OUT
# The chip's process monitor goes in the north-east keep-out, so the abstract leaves M1 to M7
# open there. The block's own routing obstructions in it are dropped for this session.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# OBSTRUCTIONS
# -bloat_occupied_layers would close the keep-out too, so the abstract is written from the
# shapes, with every layer first covered outside the keep-out and the supply mesh over the whole
# die. The implant layers are covered as well, or each cell's implant comes out as a shape of
# its own. The pad layer stays open for the chip's bumps.
set top_signal_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    set type [$layer getType]
    set level [$layer getRoutingLevel]
    if {$type eq "ROUTING" && $level > $supply_level} {
        continue
    } elseif {$type eq "ROUTING" && $level > $top_signal_level} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    } elseif {$type in {ROUTING IMPLANT}} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$keepout yMin]
        odb::dbObstruction_create $block $layer [$die xMin] [$keepout yMin] [$keepout xMin] [$die yMax]
    }
}

write_abstract_lef $::env(VIEWS)/dmap.lef
