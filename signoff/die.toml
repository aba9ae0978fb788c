# Sign-off settings that both parts of the die share: files, memories,
# views, extra benches and faults, and from signoff/block.toml the fanout,
# ports and scan that the derivative's die keeps too
include = ["signoff/block.toml"]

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

# Every kind of item transferred at the first low sample of rst_n, each
# followed by reads and lookups that must show no trace of it in the
# registers, the answers or the payload table.
[[extra_bench]]
top = "troyes_mje_tb_reset_edge"
files = ["tb/mje_tb_pkg.sv", "tb/mje_tb_tests.sv", "tb/troyes_mje_tb_reset_edge.sv"]
plusargs = ["+test=reset_edge"]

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

# The decoder acts on a packet taken at the first low sample of rst_n
# before the units reset, so a payload write taken there lands in the table.
# Only the reset-edge bench sees it, and the bench check runs the main
# testbench alone. A coverage run takes every extra bench and stops at a run
# that fails, so it judges this fault.
[[fault]]
patch = "tests/cases/reset_edge_decoder.patch"
command = "signoff run signoff/troyes_mje_1000.toml --only coverage --out build/signoff/reset_edge_fault"
says = "run test=reset_edge of troyes_mje_tb_reset_edge does not pass"
