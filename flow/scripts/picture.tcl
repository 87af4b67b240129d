foreach lef $::env(ITREE_LEFS) {
    read_lef $lef
}
read_def $::env(ITREE_DEF)
set resolution 0.1
if {[info exists ::env(ITREE_RESOLUTION)]} {
    set resolution $::env(ITREE_RESOLUTION)
}
save_image -resolution $resolution $::env(ITREE_IMAGE)
