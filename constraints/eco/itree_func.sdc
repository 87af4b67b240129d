source [file join [file dirname [info script]] .. itree_func.sdc]
source [file join [file dirname [info script]] margins.sdc]
