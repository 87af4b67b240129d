foreach lef $::env(ITREE_LEFS) {
    read_lef $lef
}
read_def $::env(ITREE_DEF)
set resolution 0.1
if {[info exists ::env(ITREE_RESOLUTION)]} {
    set resolution $::env(ITREE_RESOLUTION)
}
# The top's M8 and M9 mesh would cover the whole picture, so those layers are left out.
set options {}
foreach layer {M8 V8 M9 V9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $::env(ITREE_IMAGE)
