# Troyes-MJE layout settings, by stage of the flow

# Design
set design troyes_mje
set build_dir build/flow
set netlist build/synth/troyes_mje.v
set layout_sdc constraints/layout.sdc
set flow_threads 8

# Trials may run the flow on another netlist or into another folder.
proc trial_paths {} {
  global build_dir netlist
  if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
  }
  if {[info exists ::env(FLOW_NETLIST)]} {
    set netlist $::env(FLOW_NETLIST)
  }
}
trial_paths

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {L SL}
set cell_lefs [lmap vt $vt_flavours {file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters {file join $platform_dir lef $master.lef}]
set macro_libs [lmap master $macro_masters {file join $platform_dir lib NLDM $master.lib}]
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# Setup is judged at SS. The SEQ group is read first because the first
# Liberty file sets the units (ps, fF), and the macros' files (ns, pF) last.
if {[info exists ::env(SLOW_LIBERTY)]} {
  set slow_libs $::env(SLOW_LIBERTY)
} else {
  set slow_libs {}
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach vt $vt_flavours {
      lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
  }
  lappend slow_libs {*}$macro_libs
}

# Floorplan: outline
# Sized from the Release 1.1 layout (commit 2e14288): 10,427.3 um2 of
# standard cells and 180.6 um2 of taps with the scan flops, clock tree and
# repair in, and 12,359.4 um2 of macros, at 56%, 1.8 times as long east to
# west as it is tall. Releases 1.0 and 1.1 were laid out from the first full
# pass (13,002.4 um2 of cells). The outline never grows from here.
set macro_area 12359.4
set cell_area 10607.9
set target_utilization 0.56
set aspect_ratio 1.8

# The row count is 4 more than a multiple of 8 (a height of 0.024 um more
# than a multiple of the 0.048 um M4 pitch). Only then are the pins of both
# walls on M4 tracks while each wall is flush with its core edge, because the
# north wall is mirrored top to bottom.
proc derive_outline {} {
  global macro_area cell_area target_utilization aspect_ratio row_height site_width
  global core_area height_goal core_rows core_sites core_height core_width
  set core_area [expr {($macro_area + $cell_area) / $target_utilization}]
  set height_goal [expr {sqrt($core_area / $aspect_ratio)}]
  set core_rows [expr {8 * round(($height_goal / $row_height - 4) / 8.0) + 4}]
  set core_sites [expr {int(ceil($core_area / ($core_rows * $row_height) / $site_width))}]
  set core_height [expr {$core_rows * $row_height}]
  set core_width [expr {$core_sites * $site_width}]
}
derive_outline

# Floorplan: macro walls
# Each wall runs west to east as pairs whose pin edges face a shared channel,
# the pairs back to back. A pair lists its west macro first. Banks are used
# evenly by the low code bits, so the assignment only orders the buses; we
# keep banks 0 to 3 north and 4 to 7 south in index order.
set walls {
  north {
    {staging_build 0 staging_build 1}
    {map_bank 0 map_bank 1}
    {map_bank 2 map_bank 3}
    {payload_bank 0 payload_bank 1}
    {payload_bank 2 payload_bank 3}
  }
  south {
    {staging_probe 0 staging_probe 1}
    {map_bank 4 map_bank 5}
    {map_bank 6 map_bank 7}
    {payload_bank 4 payload_bank 5}
    {payload_bank 6 payload_bank 7}
  }
}

# The north wall is mirrored top to bottom so that on both walls the address,
# enable and clock pins (the last 4 um of the pin edge) sit at the channel's
# mouth, beside the bank queues in the band.
set wall_orientations {
  north {west R180 east MX}
  south {west MY east R0}
}

# A channel's rows must stay 14 um wide or more after the halos on both
# sides, or they get no taps.
set channel_width 16.2
set channel_width_min 15.0
set channel_widths {}
set macro_halo_x 1.08
set macro_halo_y 0.54

# A channel holds only its banks' collars (u_ram), map output buffers
# (u_buffer) and payload result registers (u_result), which leaves room for
# hold buffers and for the pin escapes. Nets of more pins than the limit (the
# clock, ties) pull no cell into a channel.
set channel_members {u_ram u_buffer u_result}
set channel_net_limit 4

# Floorplan: regions
# A part may hold each pair's bank queue registers in a fence at its
# channel's mouth (queue_region_margin um past the channel on each side,
# filled to queue_region_fill), and the west port registers in a box at the
# west edge. The released die needs neither.
set queue_region_fill 0
set queue_region_margin 0
set west_region {}
set west_region_members {}

# Floorplan: pins
# Streams, clock, reset and scan come in at the west edge between the
# staging macros, and the results leave at the east edge. Ranges are in um
# from the core's south edge. The side pins stay off M6, whose straps run
# out to the die edge and would short them.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5 M7}
set pin_regions {
  {left 36 57 pdict_*}
  {left 57 65 scan_*}
  {left 65 92 probe_* clk rst_n}
  {left 92 114 bdict_*}
  {right 8 142 result_*}
}
# From Release 1.4 on, the chip's wiring holds the signal pins where Release
# 1.3 placed them (views/troyes_mje.pins, written from its final DEF).
set pin_places views/troyes_mje.pins
set pin_sides {
  west {bdict_* pdict_* probe_* clk rst_n scan_*}
  east {result_*}
}

# Floorplan: taps
# ASAP7 taps every 25 um, as the platform's tap script does. The first Vt
# flavour is the one for taps and ties.
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]

# Power grid
# Rails on M1 and M2, M5 straps over cells and macros, M6 straps across, and
# an M8/M9 mesh that carries the pins. M7 holds only the pads of the via
# stacks that join M8 to the M5 straps, so it stays free for signals. M8 and
# M9 carry no signals, so they are as dense as their 1 um spacing allows.
set supply_nets {VDD VSS}
set rail_width 0.018
set rail_pitch 0.540
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set power_pin_layers {M9}

# Each M6 pair lies in the middle of every other gap between M8 straps, so
# that the M6 pads of the stacks under M8 stay clear of the M6 straps. The
# M8 offset also keeps even the stacks where M5 straps end at the macros'
# edges, which pdn.tcl checks.
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.507}
set strap_m8 {width 1.6 spacing 1.1 pitch 5.4 offset 1.349}
set strap_m9 {width 1.6 spacing 1.1 pitch 5.4 offset 2.0}

# The macros draw their current from M4 pins that only M5 reaches, so they
# get M5 straps of their own at a fifth of the core's pitch.
set strap_macro_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.150}

# The vias of pdngen's default arrays break the kit's cut spacing above M5.
# A stack from M5 to M8 takes the height of the M8 strap on its M6 and M7
# pads, and M6 may be at most 0.64 um tall, so the stack gets 4 rows.
set cut_pitch_m5_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
set stack_rows_m5_m8 4

# Drop analysis
# M8 and M9 take the resistance of the kit's extraction rules, and each
# macro the power in watts that the specification counts for it.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set macro_power {fakeram_256x64 4.0e-3 fakeregfile_128x64 3.0e-3}

# Scan swap
# Every plain flop becomes the scan flop of the same drive. SDFH has only QN,
# like DFFHQN, so the function is unchanged and the chains invert at every
# flop.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en

# Spare cells
# Each group holds the gates of a small metal-only fix, a delay cell, two
# scan flops and the tie cell that holds every spare input low. A group
# holds two AO21, the kind that ECO 2 used up, and one AND2 of the same
# size, since an AO21 with B tied low is an AND2. The counts are derived in
# the plan, section Spare cells. Groups sit on a regular grid in each field
# of standard cells, as few as keep every point of the field within
# spare_reach (um, Manhattan) of a group's centre, and one sits in each
# channel.
set spare_prefix spare_
set spare_flavour L
set spare_group {
  INVx2 2
  BUFx4 1
  HB4xp67 1
  NAND2x1 1
  NOR2x1 1
  AND3x1 1
  AND2x2 1
  OR2x2 1
  AO21x1 2
  AO22x1 1
  OA21x2 1
  SDFHx1 2
}
set spare_tie TIELOx1
set spare_reach 29.5
set spare_groups 38
set spare_bound 33

# Placement
# The platform bars the smallest drives (x1p, xp). Repair may size scan flops
# but must never turn one into a plain flop, a latch or a clock gate.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.66
set place_padding 1
set port_buffer BUFx2_ASAP7_75t_[lindex $vt_flavours 0]

# Scan stitch
set scan_chains 16
set scan_chain_limit 1250
set scan_in_port scan_in
set scan_out_port scan_out
set chain_map $build_dir/scan_chains.map

# First BIST_FAIL bit of each macro group, as the interface specification
# numbers the memories
set collar_fail_bits {map_bank 0 payload_bank 8 staging_build 16 staging_probe 18}

# Detailed placement and checks
# The outline is sized for 56% with the scan flops in. Placement repair may
# add a few points, and RTL freeze sets the outline from the measured area.
set utilization_limit 0.62
set max_signal_layer M7

# Supply straps lie only on these layers. M3, M4 and M7 hold via pads.
set strap_layers {M1 M2 M5 M6 M8 M9}

# The routing estimate keeps a quarter of each layer's tracks back, as the
# platform's flow does.
set routing_adjustment 0.25

# Clock tree
# Hold is repaired at SS and FF, so the stages from the tree on read the FF
# libraries too, the macros' typical views in both corners.
if {[info exists ::env(FAST_LIBERTY)]} {
  set fast_libs $::env(FAST_LIBERTY)
} else {
  set fast_libs {}
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach vt $vt_flavours {
      lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]
    }
  }
  lappend fast_libs {*}$macro_libs
}
set clock_port clk
set macro_clock_pin_names {fakeram_256x64 clk fakeregfile_128x64 {rclk wclk}}

# The platform prices clock wires at 51 ohm/um, but the trunks are routed on
# M5 and above, which have about 19.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 25

# Registers with a late clock of their own, and its buffer
set late_clock_registers {u_lookup.u_rob.rows*}
set late_clock_buffer BUFx4_ASAP7_75t_SL

# Macro clock taps
# Each channel's macro clock gates hang on one buffer at the channel's mouth,
# fed from the tree net that puts the macros at least macro_tap_offset (ps,
# FF) ahead of every register that drives their inputs. The search climbs
# the tree from a register in the channel, one level a step. Synthesis gives
# each gate an ICGx2 LVT, which takes about 85 ps at SS into the pin's 25 fF.
# The SLVT x4 takes about 45, so the tap need not climb as far.
set macro_tap_buffer BUFx12f_ASAP7_75t_SL
set macro_tap_offset 25
set macro_tap_spare 3
set memory_gate_cell ICGx4_ASAP7_75t_SL

# Scan links
# A scan flop's QN needs about 1.5 fF at FF before its fall meets the next
# flop's SI hold with the margin. A load pin brings about 0.6 fF and the
# wire 0.17 fF/um, so each link gets the wire that its flop's other loads
# leave short.
set scan_link_load 2.2
set scan_pin_load 0.6
set scan_wire_load 0.17

# The port drives only the root of the scan_en buffer tree.
set scan_enable_port_loads 4

# Repair margins (ps)
# Hold inside the block can read a few ps worse in flat timing at the chip,
# so hold is repaired to 15 ps. On the Release 1.1 netlist that took about
# 8,600 delay cells against 2,200 at 5 ps, 0.6 points of utilization.
# Setup after the tree is repaired to 0 ps only. Its placement estimates are
# pessimistic at the macro pins, and at 10 ps it sized up 5,263 cells that
# the repair on global routes then kept.
set setup_margin 0
set hold_margin 15

# Setup repair goes by the worst end. With repair_every_end set, it also
# closes the ends that can meet when the worst cannot.
set repair_every_end 0
set repair_effort normal

# Hold repair may use the delay cells that the xp pattern bars. At FF an
# HB4xp67 gives about 30 ps on the footprint of a BUFx4, which gives 17.
set hold_cells [lmap size {1 2 3 4} {format HB%dxp67_ASAP7_75t_%s $size [lindex $vt_flavours 0]}]

# Routing
# On global routes setup is repaired to 30 ps, which covers the 5 to 12 ps
# that sign-off reads beyond these estimates on the worst paths. At 60 ps
# the repair added 757 buffers and put the logic 0.1 points over 56%.
set route_setup_margin 30

# Detailed routing starts only within these slacks (ps) on global routes.
set route_setup_tolerance 20
set route_hold_tolerance 5

# The port budgets count from a reference register that the constraints pick
# when they are read. The route, hold fix and final stages read them before
# any wires, which can pick a register that arrives a few ps off sign-off's
# choice. With parasitics_first set they read the global routes or the
# extraction first, as sign-off does.
set parasitics_first 0

# Fill must match the implant of the cells beside it, so each Vt flavour has
# its own decaps and fillers.
set fill_cells {}
foreach vt $vt_flavours {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}

# Part
# FLOW_PART names a part whose own file replaces the values above that
# differ (FLOW_PART=8k reads flow/settings_8k.tcl).
if {[info exists ::env(FLOW_PART)] && $::env(FLOW_PART) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(FLOW_PART).tcl]
}
