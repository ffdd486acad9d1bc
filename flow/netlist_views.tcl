source flow/settings.tcl

read_db $::env(INPUT_ODB)

# POWERED NETLIST
# The top's LVS and power-aware simulation need every cell with its supplies, taps, fill and
# decaps included, so nothing is removed here, unlike the logic netlist of the final stage.
write_verilog -include_pwr_gnd $::env(OUTPUT_NETLIST)
