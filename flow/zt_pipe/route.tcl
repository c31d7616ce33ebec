# ============================================================================
# route.tcl  Global and detailed routing and fill of the pipe
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] figures.tcl]

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The pipe owns M1 to M6, with its supply straps on M5 and M6, and nothing of
# it may reach M7. Clock nets keep to M4 and up, where the wire is cheaper.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow that is left.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures $reports/global_route_figures.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# The routes change the wires that the repair at the tree assumed. Any miss
# at either corner is repaired here, before the slow detailed route.
set setup_margin 5
set hold_margin  10
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
puts [format "route: at global route setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]

if {$setup_wns < $setup_margin || $hold_wns < $hold_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
    estimate_parasitics -global_routing
    write_figures $reports/global_route_repaired_figures.rpt
}

# Detailed routing starts only when timing is nearly met, because the router
# takes most of the stage and a miss found after it costs another route.
set nearly_met -10
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$setup_wns < $nearly_met || $hold_wns < $nearly_met} {
    error [format "route: timing not met at global route (setup %.1f ps, hold %.1f ps)" $setup_wns $hold_wns]
}

report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded                          > $reports/global_route_setup_paths.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $reports/route_drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this must find nothing. It runs anyway, to
# catch a technology file that gains them.
set antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antenna_violations antenna violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, of every Vt in use, because a row segment takes the
# implant of its neighbours. Decaps placed after routing can break spacing to
# the wires.
set fillers {}
foreach tag $::env(PIPE_VT) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
