set core [at_mean_arrival clk]

# BINS FROM THE FFT
set bins [get_ports {bin_valid bin_sos bin_data[*]}]
set_input_delay {*}$core -max 440 $bins
set_input_delay {*}$core -min 0 $bins

# LLRS TO THE FEC DECODER
set llrs [get_ports {llr_valid llr_sos llr_data[*]}]
set_output_delay {*}$core -max 490 $llrs
set_output_delay {*}$core -min 0 $llrs

# RESET
# rst_n is asynchronous. In func its paths start at the pin, without the tree's latency, and
# the set_max_delay in crossings.sdc bounds them. In shift, where the synchronisers are
# bypassed, it has the test inputs' 40% of the period from the registers' mean arrival.
if {$mode eq "shift"} {
    set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
} else {
    set_input_delay -clock clk -max 0 [get_ports rst_n]
    set_input_delay -clock clk -min 0 [get_ports rst_n]
}
