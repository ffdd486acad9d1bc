set platform_dir $::env(PLATFORM_DIR)
set flow_build $::env(FLOW_BUILD)
set threads [expr {[info exists ::env(NUM_CORES)] ? min($::env(NUM_CORES), 8) : 8}]

# LIBRARIES
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_128x64 fakeregfile_32x46}

# The standard cells come first, because the first library sets the units (ps, fF).
set corner_files(ss) {}
set corner_files(ff) {}
foreach flavour {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        lappend corner_files(ss) {*}[glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*]
        lappend corner_files(ff) {*}[glob $lib_dir/asap7sc7p5t_${family}_${flavour}_FF_nldm_*]
    }
}

# The ports' driver in the constraints is an RVT buffer. Nothing in the block uses RVT.
lappend corner_files(ss) {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*]
lappend corner_files(ff) {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_*]

# The memories have a typical view only, which serves both corners.
foreach master $macro_masters {
    lappend corner_files(ss) $lib_dir/$master.lib
    lappend corner_files(ff) $lib_dir/$master.lib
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

# MACROS
# Rows in a gap under this width get no tap, so such a gap is blocked.
set macro_gap_min 14.0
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

# PLACEMENT
set placement_density 0.65

# ROUTING
# M1 holds the cells' own pins and rails, so signals start on M2.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
