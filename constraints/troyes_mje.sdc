# Troyes-MJE constraints of every mode, read after the mode file sets timing_mode
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

if {![info exists port_drivers]} {
  set port_drivers 1
}

# Clock
# The layout is built for the 1,000 MHz grade, and the same die is signed off
# as the 800 MHz part with clock_grade set to 800 (a variable of that part's
# sign-off modes). Shift runs at 100 MHz in both.
if {![info exists clock_grade]} {
  set clock_grade 1000
}
if {$clock_grade ni {800 1000}} {
  error "clock_grade $clock_grade is neither 800 nor 1000"
}
if {$timing_mode eq "shift"} {
  set period 10000
} else {
  set period [expr {1000000 / $clock_grade}]
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Capture and BIST run with scan_en low and shift runs with it high, so each
# mode times only the flop inputs that its scan enable selects. The layout
# mode leaves scan_en free, so that repair sees the shift paths too.
if {$timing_mode in {func mbist}} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# The BIST mode holds the collar select at BIST, so only the test bus reaches
# the macro pins. The select is free in func, which times both sides of every
# collar mux and the select's own paths. The register stores the select and
# drives its complement on QN (synthesis appends the kind of flop to its name,
# and the derivative's top puts u_core. before it).
if {$timing_mode eq "mbist"} {
  set_case_analysis 0 [get_pins {*u_mbist.bist_sel$*/QN}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays and checks get 10% each way.
# The pattern fakeram_256x* also takes the derivative's 256x128 payload
# banks. No other library that the flow reads has such a name.
set memories [get_lib_cells {*/fakeram_256x* */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# Port drivers and loads
# Views for the integration are written without drivers, because a driver on
# clk would be counted into every arc of the timing model.
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Fanout
# A pin takes about 0.6 fF and its wire about 0.35 fF (2 um at 0.17 fF/um),
# so 32 loads come to about 30 fF. That is two thirds of the 46 fF that the
# weakest cells repair may use (x1) can drive at SS, and a sixth of a BUFx4's
# 184 fF, so wider nets are split into buffer trees near their loads. The
# limit binds the clock tree's leaves too.
set_max_fanout 32 [current_design]

# Port budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every output holds its value 30 ps past the mean arrival, so that the
# chip's capture register has its hold time. A DFFHQNx1 behind 20 um of wire
# needs about 17 ps at FF and 26 ps at SS, and with a minimum output delay
# of 0 ps the integration test left +2.0 ps at FF.
set output_hold 30

# Build and probe dictionary streams, west edge
set dictionary_inputs [get_ports -filter "direction == input" {bdict_* pdict_*}]
set dictionary_outputs [get_ports {bdict_ready pdict_ready}]
set_input_delay {*}$outside -max 500 $dictionary_inputs
set_input_delay {*}$outside -min 0 $dictionary_inputs
set_output_delay {*}$outside -max 500 $dictionary_outputs
set_output_delay {*}$outside -min -$output_hold $dictionary_outputs

# Probe stream, west edge
set probe_inputs [get_ports -filter "direction == input" {probe_*}]
set_input_delay {*}$outside -max 550 $probe_inputs
set_input_delay {*}$outside -min 0 $probe_inputs
set_output_delay {*}$outside -max 550 [get_ports probe_ready]
set_output_delay {*}$outside -min -$output_hold [get_ports probe_ready]

# Result stream, east edge
set result_outputs [get_ports -filter "direction == output" {result_*}]
set_input_delay {*}$outside -max 625 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set_output_delay {*}$outside -max 625 $result_outputs
set_output_delay {*}$outside -min -$output_hold $result_outputs

# Reset and scan, west edge
# These come from the chip's reset and test control, which keep the budgets
# of the 800 MHz part (500 ps at speed, 4 ns in shift) in both grades, so
# that the chip's side of them does not change with the grade.
if {$timing_mode eq "shift"} {
  set control_budget 4000
} else {
  set control_budget 500
}
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_budget [get_ports scan_out*]
set_output_delay {*}$outside -min -$output_hold [get_ports scan_out*]
