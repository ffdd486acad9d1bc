export DESIGN_NAME = dmap
export PLATFORM = asap7

# SOURCES
# The Makefile passes VERILOG_FILES from design.json and SDC_FILE from constraints/.
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

# The constraints name the ports' driver, BUFx2_ASAP7_75t_R, so its library is read too.
# Synthesis never maps to it: the Makefile lists every RVT cell as dont_use.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SYNTHESIS
# Mapping is done at the slow corner, in LVT. SLVT is loaded for the later repair steps only.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Every module keeps its boundary, so constants are pushed across the boundaries explicitly.
# Without it a kept module's constant inputs stay as logic and one tie cell drives hundreds of pins.
export SYNTH_OPT_HIER = 1
export ABC_CLOCK_PERIOD_IN_PS = 976.5625

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE =
