# ECO 2 load: database of the spliced DEF

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_def $build_dir/spliced.def
set_layout_rules
set block [ord::get_db_block]

# DEF writes locked cells as FIXED and has no dont_touch, so the edited
# database's marks are put back.
set marks [open $build_dir/edit_marks.txt]
set restored 0
while {[gets $marks line] >= 0} {
  lassign [split $line] kind name mark
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    stage_failed "$kind $name of the edited database is not in the spliced DEF"
  }
  switch $mark {
    dont_touch {$object setDoNotTouch 1}
    locked {$object setPlacementStatus LOCKED}
  }
  incr restored
}
close $marks
puts "eco load: $restored marks restored"

# The DEF reader puts each group's members in reverse order. They are put
# back in the order of the file, so that GROUPS is written as it was read.
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  foreach inst [lreverse $members] {
    $group addInst $inst
  }
}

drt::check_drc -output_file $build_dir/eco_check.rpt
set violations [regexp -all -line {^violation type} [read [open $build_dir/eco_check.rpt]]]
puts "eco load: $violations rule violations"
if {$violations} {
  stage_failed "$violations rule violations in the spliced layout, listed in $build_dir/eco_check.rpt"
}

# Chain and collar map, traced from the scan inputs of the finished layout
set chain_map $build_dir/scan_chains_final.map
write_eco_chain_map "eco/load.tcl from $build_dir/spliced.def"

# The flow's final step reads the fix checkpoint, so the ECO's routed
# database takes that name.
check_supply_pins
check_macros
save_stage fix
