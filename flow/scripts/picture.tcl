foreach lef $::env(ITREE_LEFS) {
    read_lef $lef
}
read_def $::env(ITREE_DEF)
save_image -resolution 0.1 $::env(ITREE_IMAGE)
