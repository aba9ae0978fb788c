# Sign-off settings that both parts of the die share: files, memories,
# ports, scan, views, extra benches and faults

# Trials of the layout run into other folders: -D flow_dir=FOLDER
[vars]
flow_dir = "build/flow"

[files]
synth = "build/synth/troyes_mje.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

# Supply feed points
# The bumps over the block feed the M9 straps under their pads. The points
# are written by scripts/power_sources.py from the routed DEF (make
# power-sources) into signoff/power_sources.toml.

# Memories
# Own behavioural models: the kit's fakeram model ORs writes and its register
# file model has other pins than the LEF. The clock check is bound into both
# models and goes with them into every simulation, netlists included. It
# stands here and not in the bench lists, because a bench may not bind into
# the design.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv", "tb/mje_tb_macro_clocks.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv", "tb/mje_tb_macro_clocks.sv"]

# Fanout
# The constraints limit every net to 32 loads, and sign-off must find that
# limit in them.
[timing]
max_fanout = 32

# Ports in shift mode
# The streams keep their budgets at the shift clock, where they bind nothing.
[[timing.port]]
name = ["bdict_*", "pdict_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["probe_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Reset and scan ports
# The specification gives them no budget. They keep the 800 MHz part's
# 500 ps at speed and 4 ns in shift, as the chip's reset and test control
# are registered near the block.
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
# A mid-size LVT buffer drives each input, and each output sees one buffer
# input and about 20 um of wire.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Hand-off views
# The chain and collar map is written by the clock-tree stage of the flow.
[[rebuilt]]
committed = "views/troyes_mje.scan_chains.map"
built = "$flow_dir/scan_chains_final.map"

# Cases added after Release 1.0
# The main testbench is held as it was at Release 1.0, so later cases run
# on the same harness from a top of their own.
[[extra_bench]]
top = "troyes_mje_tb_extra"
files = ["tb/mje_tb_pkg.sv", "tb/mje_tb_tests.sv", "tb/mje_tb_extra_pkg.sv", "tb/troyes_mje_tb_extra.sv"]
plusargs = ["+test=latency"]

# The probe stall counter came in as Release 1.3's ECO and is now in the
# RTL. Its cases keep the bench that the ECO brought.
[[extra_bench]]
top = "troyes_mje_tb_stall"
files = ["tb/mje_tb_pkg.sv", "tb/mje_tb_tests.sv", "tb/troyes_mje_tb_stall.sv"]
plusargs = ["+test=stall_count"]

# The revision register's cases, and the BIST_FAIL reads right behind a
# BIST start. The expected revision changes with every release, so this
# bench is not held to a locked copy.
[[extra_bench]]
top = "troyes_mje_tb_revision"
files = ["tb/mje_tb_pkg.sv", "tb/mje_tb_tests.sv", "tb/troyes_mje_tb_revision.sv"]
plusargs = ["+test=revision", "+test=bist_fail_read"]

# Faults
# An open gate changes no output, so only the memory clock check can see
# it: one case holds the 256x64 banks' gates open, the other both port gates
# of each 128x64 staging memory.
[[fault]]
patch = "tests/cases/macro_clock_gate_open.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/regfile_clock_gates_open.patch"
fails = "bench"
