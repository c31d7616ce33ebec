# ============================================================================
# tapcell.tcl  Well taps and row end caps of the pipe
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Sign-off allows 30 um from any cell to a tap along each of its wells. Taps
# stand 50 um apart in a row and are staggered by 25 um from row to row, so no
# cell is more than 25 um from a tap in its own row.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x 0 -halo_width_y 0

write_db $::env(STAGE_OUT)
