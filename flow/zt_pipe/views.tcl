# ============================================================================
# views.tcl  Liberty timing view of the placed pipe, one corner
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set view   $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# One corner's views and the placed pipe
# ----------------------------------------------------------------------------
foreach tag $::env(PIPE_VT) {
    read_liberty $kit(libs,$corner,$tag)
}
foreach name $kit(macros) {
    read_liberty $kit(macro_lib,$name)
}
read_db $::env(STAGE_IN)

# A routed pipe is timed through its tree with the extracted parasitics.
set routed [info exists ::env(VIEW_SPEF)]
set ::clock_tree_built $routed

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view is written without the port drivers, which would otherwise count
# the slow buffer into every arc at every corner, and with scan_en free, so
# that the top can time its shift paths through the pipe too.
set source [open $::env(PIPE_SDC)]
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
read_sdc $trimmed
source $kit(set_rc)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name [file rootname [file tail $view]] $view
