# Memory BIST at 1,000 MHz
set timing_mode mbist
source [file join [file dirname [info script]] troyes_mje.sdc]
