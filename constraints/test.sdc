# SCAN CHAINS
# The tester takes 40% of the clock period outside the block. Chains 0 to 14 shift on clk and
# chain 15 on hclk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_chains
set_input_delay {*}$core -min 0 $core_chains

set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                   scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                                   scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs

set_input_delay {*}$fabric -max [expr {0.4 * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max [expr {0.4 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# SCAN ENABLE AND TEST MODE
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $test_controls
set_input_delay {*}$core -min 0 $test_controls

if {$mode eq "flow"} {
    set_input_delay {*}$fabric -max [expr {0.4 * $hclk_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

    # scan_en is timed against each clock only at that clock's own registers, since in test it
    # changes while both clocks are stopped.
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]

    # scan_en switches between shift and capture only, at the shift clock, so its tree to some
    # 10,000 scan flops gets half the shift period rather than one core cycle.
    set_max_delay 5000 -from [get_ports scan_en]
}
