# ============================================================================
# libraries.tcl  Slow-corner Liberty of the slice's cells and blocks
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# Cells, one set per Vt
foreach tag $::env(SLICE_VT) {
    foreach file $kit(libs,SS,$tag) {
        read_liberty $file
    }
}

# Memories and the hardened pipe
foreach name $kit(macros) {
    read_liberty $kit(macro_lib,$name)
}
read_liberty $::env(PIPE_LIB)
