# Extraction of a routed DEF, as sign-off extracts it

source [file join [file dirname [info script]] common.tcl]

# The kit's RC script sets the cut resistances in the units of the Liberty
# files, so they are read first.
read_libraries
read_def $::env(EXTRACT_DEF)
source $rc_script

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
