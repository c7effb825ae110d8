# ==============================================================================
# layout_image.tcl : picture of a placed or routed level
# ==============================================================================

foreach lef $env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# Cells and macros only: the supply straps would cover the placement.
save_image -width $env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(IMAGE_OUT)
