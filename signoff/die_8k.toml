# Sign-off settings that both parts of the Troyes-MJE 8K die share: files
# and memories, and from signoff/block.toml the fanout, ports and scan of
# the released die
include = ["signoff/block.toml"]

# Trials of the layout run into other folders: -D flow_dir=FOLDER
[vars]
flow_dir = "build/8k/flow"

[files]
synth = "build/8k/synth/troyes_mje_8k.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

# Supply feed points
# The bumps over the block feed the M9 straps under their pads. The points
# are written by scripts/power_sources.py from the routed DEF
# (make PART=troyes_mje_8k power-sources) into signoff/power_sources_8k.toml,
# which both parts include.

# Hand-off views
# The chain and collar map is written by the clock-tree stage of the flow.
[[rebuilt]]
committed = "views/troyes_mje_8k.scan_chains.map"
built = "$flow_dir/scan_chains_final.map"

# Memories
# Own behavioural models with the clock check bound into them, as on the
# released die. The 256x128 payload banks add a model and a check of their
# own.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv", "tb/mje_tb_macro_clocks.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv", "tb/mje_tb_macro_clocks.sv", "tb/8k/mje_8k_tb_macro_clocks.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv", "tb/mje_tb_macro_clocks.sv"]

# Faults
# The decoder acts on a packet taken at the first low sample of rst_n
# before the units reset. The reset run's reset-edge cases must catch the
# payload write that then lands in the table.
[[fault]]
patch = "tests/cases/reset_edge_decoder.patch"
fails = "bench"
