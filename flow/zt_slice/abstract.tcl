# ============================================================================
# abstract.tcl  Abstract LEF of the routed slice
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)

# The slice routes on M2 to M7 and carries its mesh on M8 and M9 over the
# whole outline, so every layer in use is blocked across the die and the
# chip sees only the pins and the supply straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
