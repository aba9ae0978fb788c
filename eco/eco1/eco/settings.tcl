# ECO 1 settings, by step

# Start
# The ECO works on Release 1.2's routed database as make builds it.
set eco_start build/flow/final.odb
if {[info exists ::env(ECO_START)]} {
  set eco_start $::env(ECO_START)
}
set eco_edits $build_dir/cone_edits.tcl
set eco_prefix eco1_

# Placement
# New cells may move this far from the centre of their pins to a free site.
set eco_max_displacement 20
set eco_isolation_buffer BUFx2_ASAP7_75t_L

# Scan and clock
# A new flop joins the chain link nearest to it and the nearest clock leaf
# that has room under the fanout limit.
set eco_fanout_limit 32

# Repair
# Timing is repaired on the sign-off parasitics of the start, and the nets
# that the ECO changed are estimated from global routes. Hold keeps the
# start's margin. The setup targets are derived in the plan, section ECO 1:
# the fix round on extracted wires aims just above Release 1.0's 103.7 ps,
# and the repair before routing as much higher as routing took from the new
# cones in the trials. Trials may set both.
set eco_parasitics_dir build/signoff/troyes_mje/parasitics
if {[info exists ::env(ECO_PARASITICS)]} {
  set eco_parasitics_dir $::env(ECO_PARASITICS)
}
set eco_parasitics {slow SS fast FF}
set eco_fix_margin 105
set eco_setup_margin 130
foreach {name variable} {ECO_FIX_MARGIN eco_fix_margin ECO_SETUP_MARGIN eco_setup_margin} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
