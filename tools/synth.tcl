# Flat synthesis at the slow corner, run from the repository root
# (SYNTH_TOP=TOP SYNTH_SOURCES=FILES gatesyn tools/synth.tcl OUTPUT_FOLDER)
set out [lindex $argv 0]
set top $env(SYNTH_TOP)
file mkdir $out

set_thread_count 8

# Units kept apart
# With "units" after the folder, every module keeps its own cells, for the
# count by unit. Logic is still optimised across the module borders.
if {[lindex $argv 1] eq "units"} {
  set_keep_hierarchy -all -across
}

# Libraries
# SLOW_LIBERTY lists the SS cells first, which sets the units (ps, fF), and the macros last.
read_liberty {*}$env(SLOW_LIBERTY)

# Cells kept out
# Every flop must be a DFFHQN with an SDFH twin for the scan swap, so the
# Q-output, falling-edge and asynchronous flops and the latches are barred.
# SLVT flops are barred too, which keeps the swap to one flavour.
# The scan flops come with the scan swap after the floorplan.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_SL
}

# Registers
# Registers keep their names and polarity, and equal or constant ones are
# not merged, so that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Design
# The Makefile lists the part's sources, packages first.
read_rtl -top $top {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Fanout
# The constraints' limit of 32 is left to the layout, whose repair places
# each buffer tree near its loads. Here it split nets with inverter pairs,
# which count as logic (547 more logic cells).
set_max_fanout 100000 [current_design]

# Clock gates
# An instantiated gate whose enable turns out constant would otherwise go.
set_dont_touch [get_cells -hierarchical *.u_icg]

# Build
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
report_self_check > $out/self_check.txt

# Cell summary
# Logic cells leave out macros, buffers and ties, as the sign-off size check does.
set counts [dict create cells 0 macros 0 buffers 0 ties 0 inverters 0 flops 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $kind]} {
    dict incr counts ties
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
  if {[string match DFF* $kind]} {
    dict incr counts flops
  }
  if {[string match *_ASAP7_75t_SL $kind]} {
    dict incr counts slvt
  }
}
set summary [open $out/summary.txt w]
dict for {name value} $counts {
  puts $summary [format "%-12s %8d" $name $value]
}
puts $summary [format "%-12s %8d" logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $summary [format "%-12s %8.1f%%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "%-12s %8.1f um2" cell_area $area]
close $summary

write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv
