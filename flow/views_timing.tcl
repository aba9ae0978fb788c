# Liberty model of the routed block at one corner

source [file join [file dirname [info script]] common.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_BUILD_DIR)]} {
  set views_dir $::env(VIEWS_BUILD_DIR)
}
set corner $::env(VIEWS_CORNER)

# Libraries of the corner
# The macros have typical views only, which every corner reads.
switch -- $corner {
  ss {
    set corner_libs $slow_libs
  }
  ff {
    set corner_libs $fast_libs
  }
  tt {
    if {[info exists ::env(TYPICAL_LIBERTY)]} {
      set corner_libs $::env(TYPICAL_LIBERTY)
    } else {
      set corner_libs {}
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach vt $vt_flavours {
          lappend corner_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
        }
      }
      lappend corner_libs {*}$macro_libs
    }
  }
  default {
    stage_failed "no corner $corner, only ss, tt and ff"
  }
}

# Only this corner is loaded. With a second one in the session, the model of
# the fast corner gets the slow clock-to-output and would hide hold misses.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Constraints of the functional mode. The ports get no driving cell, because
# write_timing_model would count it into every arc.
set port_drivers 0
read_mode_constraints [file join [file dirname $layout_sdc] func.sdc]
set_propagated_clock [all_clocks]

# scan_en is held low here and high in shift, and either constant would drop
# its arcs from the model. Left free, it gets setup and hold arcs for its own
# transitions, while every other arc stays as it is in both modes.
unset_case_analysis [get_ports $scan_enable_port]
read_spef $views_dir/$design.spef

# Timer settings of the router's own that the model needs to agree with
# sign-off
if {[info exists ::env(PNR_VIEWS_HOOK)]} {
  source $::env(PNR_VIEWS_HOOK)
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
