include = "signoff/dmap.limits.toml"
name = "dmap-eco"
design = "eco/design.json"

[files]
synth = "build/eco/orfs/results/asap7/dmap/base/1_2_yosys.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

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
model = ["build/eco/src/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/sim/fakeregfile_32x46.sv"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[7]", "hrdata[13]", "hrdata[14]", "hrdata[15]", "hrdata[17]", "hrdata[20]", "hrdata[21]",
         "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "read-data bits that are zero in every register: reserved CTRL and STATUS bits, and the zero bits of ID 0x444D0206"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: a slave tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY) by htrans[1] alone"

# CLOCK-DOMAIN CROSSINGS
# Synthesis merges the read pointer's top bit with its binary form, so read_binary[2] is the
# same register as the Gray pointer's top bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_write_queue.write_gray", "u_write_queue.read_gray", "u_write_queue.read_binary[2]"]
reason = "write queue pointers in Gray code, one bit changing per push or pop, through two-stage synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_schedule.group_page", "u_table_writer.error_overrun", "u_table_writer.error_short", "u_table_writer.error_stray"]
reason = "STATUS levels from the core, each read on its own through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_write_queue.gen_entry[*].word"]
reason = "queue words are written a push ahead of the write pointer that covers them, and read only once the synchronised pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, into a two-stage reset synchroniser in each clock domain"

[[crossing]]
scheme = "reset"
from = ["hresetn_registered"]
modes = ["func"]
reason = "fabric reset, registered on hclk, into a two-stage reset synchroniser on clk"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# SHIFT-MODE AND SCAN PORT BUDGETS
# In shift mode the functional ports keep their func budgets, and the tester takes 40% of
# the 10 ns period on the scan and test ports. In func the scan ports are timed against
# their chain's clock with the same 40% share.
[[timing.port]]
name = ["bin_*"]
modes = ["shift"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# GOALS
# Release 1.1's latency and throughput.
[[goal]]
figure = "bench_latency_cycles"
max = 75

[[goal]]
figure = "bench_max_latency_cycles"
max = 77

[[goal]]
figure = "bench_bins_per_cycle"
min = 3.7682

# Hand-off views of release 1.2, committed under views/eco/ after its recorded run.
[[rebuilt]]
committed = "views/eco/dmap.lef"
built = "build/eco/views/dmap.lef"

[[rebuilt]]
committed = "views/eco/dmap_ss.lib"
built = "build/eco/views/dmap_ss.lib"

[[rebuilt]]
committed = "views/eco/dmap_tt.lib"
built = "build/eco/views/dmap_tt.lib"

[[rebuilt]]
committed = "views/eco/dmap_ff.lib"
built = "build/eco/views/dmap_ff.lib"

[[rebuilt]]
committed = "views/eco/dmap_pins.csv"
built = "build/eco/views/dmap_pins.csv"
