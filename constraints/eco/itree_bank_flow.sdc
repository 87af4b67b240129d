source [file join [file dirname [info script]] .. itree_bank_flow.sdc]
source [file join [file dirname [info script]] margins.sdc]
