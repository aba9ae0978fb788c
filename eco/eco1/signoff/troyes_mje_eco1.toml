# Sign-off configuration of Troyes-MJE with ECO 1, the probe stall counter,
# built on Release 1.2's routed database. The locked limits come from the
# first included file, the frozen layout from the third.
include = ["signoff/troyes_mje_eco1.limits.toml", "signoff/power_sources.toml", "signoff/troyes_mje_eco1_frozen.toml"]
design = "eco/troyes_mje_eco1.json"
patience = 3

# Trials of the ECO run into other folders: -D flow_dir=FOLDER
[vars]
flow_dir = "build/eco1/flow"

# The patched RTL's netlist, and the layout that the ECO steps leave
[files]
synth = "build/eco1/synth/troyes_mje.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

# Supply feed points
# The bumps over the block feed the M9 straps under their pads. The ECO
# keeps M8 and M9 as they are, so the points of Release 1.2 serve.

# Memories
# Own behavioural models: the kit's fakeram model ORs writes and its register
# file model has other pins than the LEF.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Fanout
# The constraints limit every net to 32 loads, and sign-off must find that
# limit in them.
[timing]
max_fanout = 32

# Timing modes
# Each mode file sets the mode and reads the shared constraints.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# The specification gives them no budget; they get 40% of the period in
# every mode, as the chip's reset and test control are registered near the
# block.
[[timing.port]]
name = ["rst_n", "scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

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
# The chain and collar map is written by the ECO's scan step, and the frozen
# table's exceptions by scripts/eco_frozen.py from the finished layout.
[[rebuilt]]
committed = "views/troyes_mje_eco1.scan_chains.map"
built = "$flow_dir/scan_chains_final.map"

[[rebuilt]]
committed = "signoff/troyes_mje_eco1_frozen.toml"
built = "$flow_dir/frozen.toml"

# Cases added after Release 1.0
# The main testbench is held as it was at Release 1.0, so later cases run
# on the same harness from a top of their own.
[[extra_bench]]
top = "troyes_mje_tb_extra"
files = ["tb/mje_tb_pkg.sv", "tb/mje_tb_tests.sv", "tb/mje_tb_extra_pkg.sv", "tb/troyes_mje_tb_extra.sv"]
plusargs = ["+test=latency"]

# The probe stall counter's own cases, from the patched copy
[[extra_bench]]
top = "troyes_mje_tb_stall"
files = ["tb/mje_tb_pkg.sv", "tb/mje_tb_tests.sv", "build/eco1/src/tb/troyes_mje_tb_stall.sv"]
plusargs = ["+test=stall_count"]

# ECO bounds
# Derived in the plan, section ECO 1, Targets: the cone's cells, isolation
# buffers and repair, exactly the old cones' dead gates, no start cell
# moved, and the nets whose pins change with one neighbour each.
[[goal]]
figure = "cells_added"
max = 1120

[[goal]]
figure = "cells_removed"
max = 382

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3030

# Margins that the ECO keeps: setup at SS at least Release 1.0's, hold at
# least 10 ps in every corner and mode
[[goal]]
figure = "setup_slack_ns"
min = 0.1037

[[goal]]
figure = "hold_slack_ns"
min = 0.010
