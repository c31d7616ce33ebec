# ============================================================================
# pnr_hooks.tcl  Router commands beyond OpenROAD's, for the layout scripts
# ============================================================================

# keep_layers NETS LAYERS asks placement repair, global and detailed routing
# to keep the nets and the nets of buffers added on them within LAYERS
# (M4-M7).
proc keep_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# release_layers NETS drops that request again.
proc release_layers {nets} {
    set_net_routing -reset $nets
}

# hold_repair_options gives the options that keep hold repair to the ends
# that miss its margin. Without them the router's hold repair also pads ends
# that meet the margin narrowly: on the slice that added 2,251 hold buffers
# at global route for one end that missed.
proc hold_repair_options {} {
    return {-hold_missed_only}
}
