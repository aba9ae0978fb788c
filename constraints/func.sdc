# Functional mode at the grade's clock
set timing_mode func
source [file join [file dirname [info script]] troyes_mje.sdc]
