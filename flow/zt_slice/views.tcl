# ============================================================================
# views.tcl  Liberty timing view of the routed slice, one corner
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set view   $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# One corner's views and the routed slice
# ----------------------------------------------------------------------------
# Each pipe is timed by its own view of the same corner. The ROB macros have
# a typical view only, which the constraints derate by 10%.
foreach tag $::env(SLICE_VT) {
    foreach library $kit(libs,$corner,$tag) {
        read_liberty $library
    }
}
foreach name $kit(macros) {
    read_liberty $kit(macro_lib,$name)
}
read_liberty $::env(VIEW_PIPE_LIB)
read_db $::env(STAGE_IN)

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view is written without the port drivers, which would otherwise count
# the slow buffer into every arc at every corner, and with scan_en free, so
# that the chip can time its shift paths through the slice too.
set source [open $::env(SLICE_SDC)]
set lines {}
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*set_case_analysis\M.*scan_en} $line]} continue
    lappend lines $line
}
close $source

set trimmed [file rootname $view].sdc
set target [open $trimmed w]
puts $target [join $lines "\n"]
close $target

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# The SPEF covers the top's own nets. Loads set after it are timed wrongly
# until it is read once more.
read_spef $::env(VIEW_SPEF)
read_sdc $trimmed
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name [file rootname [file tail $view]] $view
