source [file join [file dirname [info script]] .. itree_bank_shift.sdc]
source [file join [file dirname [info script]] margins.sdc]
