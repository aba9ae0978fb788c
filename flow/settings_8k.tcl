# Troyes-MJE 8K layout settings, read after flow/settings.tcl: the values that differ

# Design
set design troyes_mje_8k
set build_dir build/8k/flow
set netlist build/8k/synth/troyes_mje_8k.v
trial_paths

# Platform
# The payload banks are 256x128 macros.
lappend macro_masters fakeram_256x128
set macro_lefs [lmap master $macro_masters {file join $platform_dir lef $master.lef}]
set macro_libs [lmap master $macro_masters {file join $platform_dir lib NLDM $master.lib}]
foreach corner {SLOW FAST} {
  if {![info exists ::env(${corner}_LIBERTY)]} {
    lappend [string tolower $corner]_libs [lindex $macro_libs end]
  }
}

# Floorplan: outline
# Fixed at the derivative's RTL freeze from its first full pass (commit
# 8e6f112 on the trial outline of 305.208 x 169.56 um): 11,206.9 um2 of
# standard cells and 218.9 um2 of taps with the scan flops, clock tree and
# repair in, spares left out, and 17,977.3 um2 of macros (eight 256x128 at
# 16.72 x 84.0 um, eight 256x64 and four 128x64). At 56% and 1.8:1 that
# gives 636 rows of 5,663 sites, 305.802 x 171.72 um (52,512 um2). The
# outline never grows from here.
set macro_area 17977.3
set cell_area 11425.8
derive_outline

# Floorplan: macro walls
# The map banks fill the north wall and the payload banks, twice as tall,
# the south wall, so the band between the walls is 43.56 um tall and the
# payload channels 84 um deep.
set walls {
  north {
    {staging_build 0 staging_build 1}
    {map_bank 0 map_bank 1}
    {map_bank 2 map_bank 3}
    {map_bank 4 map_bank 5}
    {map_bank 6 map_bank 7}
  }
  south {
    {staging_probe 0 staging_probe 1}
    {wide_payload_bank 0 wide_payload_bank 1}
    {wide_payload_bank 2 wide_payload_bank 3}
    {wide_payload_bank 4 wide_payload_bank 5}
    {wide_payload_bank 6 wide_payload_bank 7}
  }
}

# The payload channels are 21.6 um wide. At 16.2 um the mouths of channels
# 2/3 and 4/5 carried more wires across their vertical layers than they
# have tracks. The south wall is then 253.08 um long.
set channel_widths {wide_payload_bank 21.6}

# Floorplan: regions
# Each pair's queue registers take the mouth of its channel and 12 um past
# it on either side, in rows enough to fill that to 45% before the scan
# swap (SDFH is a quarter wider than DFFHQN). Two queues' registers take
# about 110 um2, so the fences are about 6 um deep and leave the middle of
# the 45.7 um band to the lanes and the crossbar buses.
set queue_region_fill 0.45
set queue_region_margin 12

# The probe port's handshake registers and the reset input register sit
# in a fence at the west edge, level with the probe pins.
set west_region {0.54 84.24 6.48 87.48}
set west_region_members {
  u_core.u_config.u_input.probe_ready*
  u_core.u_config.u_input.skid_valid*
  u_core.u_config.u_input.skid_cfg*
  u_core.u_config.u_input.head_valid*
  u_core.u_config.u_input.head_cfg*
  u_core.u_reset.reset_in*
}

# Floorplan: pins
# The pins stay where the closing layout of commit 14f4d7a put them, as
# written to views/troyes_mje_8k.pins, so that a chip wired to that list
# needs no change. The ranges below placed them there: the west ranges keep
# their released lengths about the middle of the band between the staging
# macros, and the result pins keep 8 um from the corners.
set pin_places views/troyes_mje_8k.pins
set pin_middle [expr {round($core_height / 2)}]
set pin_regions [list \
  [list left [expr {$pin_middle - 39}] [expr {$pin_middle - 18}] pdict_*] \
  [list left [expr {$pin_middle - 18}] [expr {$pin_middle - 10}] scan_*] \
  [list left [expr {$pin_middle - 10}] [expr {$pin_middle + 17}] probe_* clk rst_n] \
  [list left [expr {$pin_middle + 17}] [expr {$pin_middle + 39}] bdict_*] \
  [list right 8 [expr {round($core_height) - 8}] result_*]]

# Drop analysis
set macro_power {fakeram_256x64 4.0e-3 fakeregfile_128x64 3.0e-3 fakeram_256x128 7.0e-3}

# Spare cells
# On the released reach the fields of the frozen outline take 50 groups:
# 1 x 5 in the west field, 6 x 2 in the band, 1 x 3 in the band's piece
# east of the north wall (the south wall is 21.6 um longer), 2 x 6 in the
# east field, one in each map and staging channel and three in each 21.6 um
# payload channel. The group is unchanged, so the bound stays 33 um.
set spare_groups 50

# Scan stitch
set chain_map $build_dir/scan_chains.map
set collar_fail_bits {map_bank 0 wide_payload_bank 8 staging_build 16 staging_probe 18}

# Clock tree
# The bound of 18 ps is for the tree's own registers, the clock report's
# group tree. Traced on the frozen outline, the spread over all registers
# at FF came from the reorder buffer's row count, which is clocked late on
# purpose, at one end, and from spare flops and far channel leaves at the
# other, so neither end belongs to the tree's balance.
set macro_clock_pin_names {fakeram_256x64 clk fakeregfile_128x64 {rclk wclk} fakeram_256x128 clk}
set clock_max_skew 18
set late_clock_registers {u_core.u_lookup.u_rob.rows*}

# Repair
# Sign-off's extraction of the routed layout read hold at FF up to 0.4 ps
# below the flow's final timing, which left two ends at +14.6 ps against
# the 15 ps that the flow repairs to. The derivative repairs hold to 16 ps.
set hold_margin 16

# The crossbar ends miss by more than the port paths, and a repair that
# stops at the worst end left the port paths in weak cells.
set repair_every_end 1

# At the router's normal effort, setup on global routes came to -23.3 ps,
# beyond the 20 ps within which detailed routing starts. At high effort it
# came to +10.3 ps.
set repair_effort high

# Routing
# The budgets' reference register is picked on wires, as in sign-off.
set parasitics_first 1
