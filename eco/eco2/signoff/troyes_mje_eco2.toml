# Sign-off configuration of Troyes-MJE with ECO 2, the revision register,
# wired through spare cells of Release 1.4's routed database. The locked
# limits come from the first included file.
include = ["signoff/troyes_mje_eco2.limits.toml", "signoff/power_sources.toml"]
design = "eco/troyes_mje_eco2.json"
patience = 3

# Trials of the ECO run into other folders: -D flow_dir=FOLDER
[vars]
flow_dir = "build/eco2/flow"

# The patched RTL's netlist, and the layout that the ECO steps leave
[files]
synth = "build/eco2/synth/troyes_mje.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

# Supply feed points
# The bumps over the block feed the M9 straps under their pads. The ECO
# keeps M8 and M9 as they are, so Release 1.4's points serve.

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
# The chain and collar map is traced from the ECO's final database.
[[rebuilt]]
committed = "views/troyes_mje_eco2.scan_chains.map"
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

# The revision register's own cases, from the patched copy
[[extra_bench]]
top = "troyes_mje_tb_revision"
files = ["tb/mje_tb_pkg.sv", "tb/mje_tb_tests.sv", "build/eco2/src/tb/troyes_mje_tb_revision.sv"]
plusargs = ["+test=revision"]

# Frozen layout
# Only connections may change: every cell of Release 1.4, fill and spares
# included, stays the same cell in the same place, and the supply mesh on
# M8 and M9 keeps its wires and vias. No cell is added or removed, so no
# exception is needed.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the revision register goes into Release 1.4's routed layout by metal and vias alone, through its spare cells"

# ECO bounds
# Derived in the plan, section ECO 2, Bounds: no cell added, removed,
# resized or moved, and only the nets whose pins the table changes routed
# again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29

# Margins that the ECO keeps: setup at SS at least Release 1.0's, hold at
# least 10 ps in every corner and mode
[[goal]]
figure = "setup_slack_ns"
min = 0.1037

[[goal]]
figure = "hold_slack_ns"
min = 0.010
