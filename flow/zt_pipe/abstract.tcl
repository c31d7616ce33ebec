# ============================================================================
# abstract.tcl  Abstract LEF of the placed pipe
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)

# The pipe owns M1 to M6 over its whole outline, so every layer in use is
# blocked across the die and the top sees only the pins and the M5 and M6
# supply straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
