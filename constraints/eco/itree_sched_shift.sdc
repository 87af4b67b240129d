source [file join [file dirname [info script]] .. itree_sched_shift.sdc]
source [file join [file dirname [info script]] margins.sdc]
