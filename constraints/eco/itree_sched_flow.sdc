source [file join [file dirname [info script]] .. itree_sched_flow.sdc]
source [file join [file dirname [info script]] margins.sdc]
