read_db $::env(ITREE_ODB)
write_def $::env(ITREE_DEF)
