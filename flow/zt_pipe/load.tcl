# ============================================================================
# load.tcl  Views, design and constraints for a pipe stage
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Slow-corner timing views
# ----------------------------------------------------------------------------
foreach tag $::env(PIPE_VT) {
    read_liberty $kit(libs,SS,$tag)
}
foreach name $kit(macros) {
    read_liberty $kit(macro_lib,$name)
}

# ----------------------------------------------------------------------------
# Design: the netlist for the floorplan, else the previous stage's database
# ----------------------------------------------------------------------------
if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $kit(tech_lef)
    foreach tag $::env(PIPE_VT) {
        read_lef $kit(cell_lef,$tag)
    }
    foreach name $kit(macros) {
        read_lef $kit(macro_lef,$name)
    }
    read_verilog $::env(PIPE_NETLIST)
    link_design zt_pipe
}

# ----------------------------------------------------------------------------
# Constraints and wire values
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning of the timer, so the messages
# of the read are kept and any such warning stops the stage.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(PIPE_SDC)} sdc_result]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
    error "load: $::env(PIPE_SDC): $sdc_result"
}
set unmatched_pattern {^.*\y(?:not found|no matching)\y.*$}
set unmatched [regexp -all -line $unmatched_pattern $sdc_messages]
if {$unmatched} {
    regexp -line $unmatched_pattern $sdc_messages first
    error "load: $::env(PIPE_SDC) names $unmatched objects that do not exist, first: $first"
}
source $kit(set_rc)

# The layout leaves scan_en free, so that the shift paths between scan flops
# get hold repair. The sign-off modes hold it by case analysis. It reaches
# every SE pin through a buffer tree, so it gets the budget of rst_n.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 20  [get_ports scan_en]

# The platform's bars on the smallest drive strengths, for repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
