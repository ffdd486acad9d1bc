set core_period 976.5625

# RESETS
# rst_n is asynchronous. It reaches only the first stages of its two synchronisers here. In
# shift the synchronisers are bypassed and rst_n is a test input with its own budget.
set reset_stages [get_pins {u_reset_sync_core/stage1*/D u_reset_sync_core_fabric/stage1*/D}]
if {$mode ne "shift"} {
    # The bound keeps the skew between the two synchronisers within a core cycle.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
    # The synchronisers resolve the arrival, so no hold check applies.
    set_false_path -hold -from [get_ports rst_n] -to $reset_stages
}

# hresetn is registered on hclk and synchronised into clk.
set fabric_reset_stage [get_pins u_reset_sync_fabric_core/stage1*/D]
# The synchroniser resolves the arrival, so only the delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $fabric_reset_stage
# No hold check on a synchroniser's first stage.
set_false_path -hold -from [get_clocks hclk] -to $fabric_reset_stage

# In shift the bypass takes the registered hresetn straight to the core's reset logic. Those
# paths end at D inputs, which shift does not capture, and no chain crosses clocks.
if {$mode eq "shift"} {
    set fabric_reset [get_cells hresetn_registered*]
    # The bypass paths get the same bound as the crossing.
    set_max_delay $core_period -ignore_clock_latency -from $fabric_reset -to [get_clocks clk]
    # Shift captures no D input, so the bypass paths need no hold check.
    set_false_path -hold -from $fabric_reset -to [get_clocks clk]
}

# QUEUE POINTERS
# Gray pointers change one bit at a time, so their synchronisers need only a bounded skew.
# They are named at the synchroniser, because synthesis renames the pointer registers.
set write_pointer_stage [get_pins u_write_queue/u_sync_write_pointer/stage1*/D]
# Write pointer into clk, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $write_pointer_stage
# No hold check on the write pointer's first synchroniser stage.
set_false_path -hold -from [get_clocks hclk] -to $write_pointer_stage

set read_pointer_stage [get_pins u_write_queue/u_sync_read_pointer/stage1*/D]
# Read pointer back into hclk, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_stage
# No hold check on the read pointer's first synchroniser stage.
set_false_path -hold -from [get_clocks clk] -to $read_pointer_stage

# QUEUE WORDS
# An entry is read in clk only once the synchronised write pointer shows it, two clk edges after
# it was written, so the word is stable when it is sampled.
set queue_words [get_cells u_write_queue/gen_entry*word*]
# Words into clk, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from $queue_words -to [get_clocks clk]
# A word is stable when it is read, so no hold check applies.
set_false_path -hold -from $queue_words -to [get_clocks clk]

# STATUS
# Page in use and the sticky stream errors are levels, read through a two-stage synchroniser.
set status_stage [get_pins u_ahb/u_sync_status/stage1*/D]
# Status levels into hclk, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $status_stage
# No hold check on the status synchroniser's first stage.
set_false_path -hold -from [get_clocks clk] -to $status_stage
