# ============================================================================
# netlist.tcl  Netlists of the placed pipe
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

foreach tag $::env(PIPE_VT) {
    read_liberty $kit(libs,SS,$tag)
}
foreach name $kit(macros) {
    read_liberty $kit(macro_lib,$name)
}
read_db $::env(STAGE_IN)

set block [ord::get_db_block]

# Taps and end caps have no function and stay out of both netlists.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] && $master ni $physical} {
        lappend physical $master
    }
}

# ----------------------------------------------------------------------------
# Hand-off netlist, chains included
# ----------------------------------------------------------------------------
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# ----------------------------------------------------------------------------
# Copy without the scan outputs
# ----------------------------------------------------------------------------
# The RTL ties scan_out low, so the proof against it runs on a copy whose
# chains end inside the pipe.
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_NOSCAN_OUT)
