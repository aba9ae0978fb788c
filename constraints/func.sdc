# Functional mode at 1,000 MHz
set timing_mode func
source [file join [file dirname [info script]] troyes_mje.sdc]
