set platform_dir $::env(PLATFORM_DIR)
set flow_build $::env(FLOW_BUILD)
set threads [expr {[info exists ::env(NUM_CORES)] ? min($::env(NUM_CORES), 8) : 8}]

# LIBRARIES
# A timing view is written with one corner loaded, because with both the fast view takes the
# slow corner's clock-to-output.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_128x64 fakeregfile_32x46}

# The standard cells come first, because the first library sets the units (ps, fF).
# The ports' driver in the constraints is an RVT buffer. Nothing in the block uses RVT. The
# memories have a typical view only, which serves every corner.
foreach corner {ss tt ff} {
    set kit_corner [string toupper $corner]
    set corner_files($corner) {}
    foreach flavour {LVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            lappend corner_files($corner) {*}[glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${kit_corner}_nldm_*]
        }
    }
    lappend corner_files($corner) {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*]
    foreach master $macro_masters {
        lappend corner_files($corner) $lib_dir/$master.lib
    }
}

# CELLS
# The platform bars the small and the x*p* cells to ease congestion. DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}
set fast_cells *_ASAP7_75t_SL
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# FLOORPLAN
# Utilization is cell and macro area over the core less the keep-out.
set utilization 0.52
set aspect_ratio 1.6
set core_margin 1.08
set keepout_fraction 0.10
# Release 1.1's outline, 254.718 x 159.300 um, kept by every later release under the
# specification's 40,600 um2: a synthesis that comes out larger or smaller changes
# utilization instead of the die.
set die_area 40577.0

# MACROS
# Rows in a gap under this width get no tap, so such a gap is blocked.
set macro_gap_min 14.0

# Abutted memories put the lowest pin of the upper one within M4 spacing of the lower one's
# obstruction, so stacked memories stand four rows apart.
set macro_stack_gap 1.08
set west_strip 22.0
set east_strip 22.0
set tap_distance 25

# PINS
set pin_layer_west_east M4
set pin_layer_south_north M5

# POWER
set supply_pin_layer M9

# SCAN
set scan_chains 16
set fabric_chain 15

# SCAN LEAF ORDER
# After the tree each chain visits each of its clock leaves once. "first" keeps the leaves in
# the order the chain first reached them (release 1.1). "tree" puts the middle leaves in
# clock-tree order (closure run I, not released). SCAN_LEAF_ORDER sets it for a run; the
# Makefile passes it and restarts the repair after the tree when it changes.
set scan_leaf_order first
if {[info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER) ne ""} {
    set scan_leaf_order $::env(SCAN_LEAF_ORDER)
}
if {$scan_leaf_order ni {first tree}} {
    error "settings: SCAN_LEAF_ORDER is \"$scan_leaf_order\", not first or tree"
}

# PLACEMENT
set placement_density 0.65

# CLOCK TREE
# A BUFx12 tree estimated on M5 keeps the insertion delay near 300 ps at this size.
set clock_estimate_layer M5
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L

# MEMORY CLOCKS
# Each memory gets its own buffer on the free-running tree, placed to lead the registers that
# drive its inputs by 55 ps at FF. The delay stage then sets its clock from hold slack.
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_advance 55
set macro_clock_advance_min 40
set macro_clock_advance_max 80
set macro_clock_rounds 10
set macro_buffer_delay 30
set macro_wire_factor 1.7e-3

# MEMORY CLOCK DELAY
# Buffers in series ahead of a memory's clock buffer delay its clock while its inputs keep
# 40 ps of hold slack at FF. The step is the buffer's delay at FF, for the first guess.
set memory_input_hold 40
set memory_read_hold 15
set memory_delay_buffer BUFx2_ASAP7_75t_L
set memory_delay_step 9
set memory_delay_rounds 6

# TIMING REPAIR
# Hold is repaired with a small margin at FF. Setup gets some margin before routing, which
# the detailed route usually gives back.
set setup_margin 10
set hold_margin 5

# Slew and capacitance are repaired 10% inside the Liberty limits, because routed wires come
# out longer than the estimates.
set slew_margin 10
set cap_margin 10

# ROUTING
# M1 holds the cells' own pins and rails, so signals start on M2.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set routing_adjustment 0.25
set antenna_iterations 5
set detail_route_iterations 64

# FILL
# Fill must match its neighbours' implant, so both flavours are listed.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Plain fill has no metal, so it can close gaps after routing.
set plain_fill_cells {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER} {
        lappend plain_fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# EXTRACTION
set extraction_rules $platform_dir/rcx_patterns.rules

# GENERATED VIEWS
# A hand-off view that is also committed says in its first line what wrote it.
proc mark_generated {file open close generator} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set stream [open $file w]
    puts $stream "$open Generated by $generator (make views) from the routed block; do not edit.$close"
    puts -nonewline $stream $text
    close $stream
}
