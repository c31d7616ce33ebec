# ============================================================================
# picture.tcl  Placement picture of the pipe from its DEF
# ============================================================================

source $::env(KIT_TCL)

read_lef $kit(tech_lef)
foreach tag $::env(PIPE_VT) {
    read_lef $kit(cell_lef,$tag)
}
foreach name $kit(macros) {
    read_lef $kit(macro_lef,$name)
}
read_def $::env(PLACED_DEF)

# Supply straps and rails hide the cells, so the picture leaves them out.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
