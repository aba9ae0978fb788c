# Setup repair options of laypnr's own, read before each setup repair
if {$repair_every_end} {
  set_opt_config -close_reachable 1
}
if {$repair_effort ne "normal"} {
  set_effort $repair_effort
}
