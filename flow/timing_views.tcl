set ::clock_tree_built 1
set ::SIGNOFF_MODE func

# PORT DRIVERS
# The constraints drive every input from a BUFx2, whose delay (up to 90 ps into clk at SS)
# would go into every arc of the model and be counted again by the top's own driver. The
# command is set aside while the constraints are read, so the ports see ideal edges.
proc set_driving_cell {args} {}

source flow/load.tcl

if {[llength $corners] != 1} {
    error "timing_views: CORNERS must name one corner, not \"$corners\""
}
set corner [lindex $corners 0]

# PARASITICS
# Without a SPEF the wires are estimated from placement. That serves only to try the script
# before routing, and the hand-off target always passes the extracted SPEF.
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    puts "timing_views: no SPEF_FILE, so the wires are estimated from placement"
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name dmap_$corner -cell_name dmap $::env(VIEWS)/dmap_$corner.lib
mark_generated $::env(VIEWS)/dmap_$corner.lib "/*" " */" flow/timing_views.tcl
