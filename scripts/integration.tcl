# The block as abstract and timing model in a wrapper with a register on every port

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] block_timing.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_BUILD_DIR)]} {
  set views_dir $::env(VIEWS_BUILD_DIR)
}
set corner $::env(PORTS_CORNER)
set mode $::env(PORTS_MODE)
set register $::env(WRAPPER_REGISTER)
set wire $::env(WRAPPER_WIRE)
set clock_slew $::env(WRAPPER_CLOCK_SLEW)
set clock [read_clock_facts $::env(PORTS_CLOCK)]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views_dir/$design.lef
foreach lib $::env([dict get {ss SLOW_LIBERTY tt TYPICAL_LIBERTY ff FAST_LIBERTY} $corner]) {
  read_liberty $lib
}
read_liberty $::env(MODEL_LIB)
read_verilog $::env(PORTS_NETLIST)
link_design ${design}_wrapper

# The block's clock reaches its clk pin at the edge, and the model's arcs add
# its tree. The wrapper's registers stand where the block's constraints put the
# outside registers: at the late arrival of the register that the budgets
# count from for setup, and at its early arrival for hold.
set_block_clock $clock [get_ports $clock_port]
set_input_transition $clock_slew [get_ports $clock_port]
set registers ${clock_port}_registers
create_clock -name $registers -period [dict get $clock period] [get_ports $registers]
set_clock_latency -max [dict get $clock reference_late] [get_clocks $registers]
set_clock_latency -min [dict get $clock reference_early] [get_clocks $registers]
set_clock_transition $clock_slew [get_clocks $registers]
foreach check {setup hold} {
  set uncertainty [dict get $clock ${check}_uncertainty]
  set_clock_uncertainty -$check $uncertainty [get_clocks $registers]
  set_clock_uncertainty -$check $uncertainty -from [get_clocks $registers] -to [get_clocks $clock_port]
  set_clock_uncertainty -$check $uncertainty -from [get_clocks $clock_port] -to [get_clocks $registers]
}
set_top_derates
if {$mode eq "func"} {
  set_case_analysis 0 [get_pins u_block/$scan_enable_port]
}

# Each port net carries its wire, and an output's load is that wire and the
# capture register's input.
set port_nets [get_nets {in_* out_*}]
set_load $wire $port_nets
set input_load [get_property [get_lib_pins */$register/D] capacitance]
set load [expr {$wire + $input_load}]

write_block_pins $::env(PORTS_OTHER) u_block [list register $register wire $wire] $load
