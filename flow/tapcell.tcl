# Taps and macro keep-outs

# Cut the rows 2 um beside each SRAM, on its pin side too, and 1 um above and
# below it
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2.0 \
    -halo_width_y 1.0
