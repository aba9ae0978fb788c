# Hold repair options of laypnr's own, appended to those of flow/common.tcl
# Without this the repair also pads ends that already meet the margin.
lappend hold_options -hold_missed_only
