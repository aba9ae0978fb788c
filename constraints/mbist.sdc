# Memory BIST at the grade's clock
set timing_mode mbist
source [file join [file dirname [info script]] troyes_mje.sdc]
