source flow/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# SYNTHESIS BUFFERS
# Timing-driven placement buffers and sizes nets itself, so the buffers that synthesis left are
# taken out first. There is no clock tree yet to lose.
remove_buffers

# TIE CELLS
# Synthesis leaves one tie cell per module, so each constant input gets its own beside it.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# PLACEMENT
# The timing-driven passes weight critical nets from a trial repair whose buffers and sizes are
# then thrown away (-keep_resize_below_overflow 0); the repair after placement makes the real
# ones. Kept, the second pass's thousands of new buffers came in at an overflow of 0.19, under
# a density penalty a hundred times the first pass's, and in closure run K the wire length
# rose 46% in the sixty iterations after it (3.9e5 to 5.7e5 um), spreading the control and
# the input reorder.
global_placement -timing_driven -routability_driven -density $placement_density -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $::env(OUTPUT_ODB)
