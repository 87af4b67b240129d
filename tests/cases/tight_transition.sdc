source [file join [file dirname [info script]] .. .. constraints itree_bank_func.sdc]

# A limit that the clock tree cannot meet
set_max_transition 10 [current_design]
