include = "signoff/dmap.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/dmap/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# SIZE
# The specification plans about 50,000 cells, so synthesis is held to 1.5 times that.
[[goal]]
figure = "logic_cells"
max = 75000
