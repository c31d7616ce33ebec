# ============================================================================
# route.tcl  Global and detailed routing and fill of the slice
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] figures.tcl]
source $::env(PNR_HOOKS)

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The top routes on M2 to M7. M8 and M9 carry the supply mesh only, and the
# pipes' abstracts close M1 to M6 over their outlines, so M7 is the only
# layer that crosses a pipe. Clock nets keep to M4 and up.
# The strips carry every long bus, so the tracks are reserved sparingly: at
# 0.25, as in the pipes, global routing overflowed along both strips.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

# ----------------------------------------------------------------------------
# Clock nets on their placement estimates
# ----------------------------------------------------------------------------
# The global routes price the clock tree 40 to 80 ps later than it was built,
# with twice its spread, while extraction of the routed tree came within
# 20 ps of the placement estimate with the same spread. Repair on the global
# routes then added hold buffers for skews that the routed tree does not
# have, so the clock nets are timed here on their placement estimates and
# every other net on its global route. Repair after detailed routing times
# both on extracted wires.
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
set clock_spef [file rootname $::env(STAGE_OUT)]_clock
estimate_parasitics -placement -spef_file $clock_spef.spef

# keep_nets SPEF NAMES rewrites a SPEF file with only the nets named.
proc keep_nets {spef names} {
    set in  [open $spef r]
    set out [open $spef.part w]
    set map [dict create]
    set keep 1
    set kept 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET (\S+)} $line all id]} {
            set name [expr {[dict exists $map $id] ? [dict get $map $id] : [regsub -all {\\(.)} $id {\1}]}]
            set keep [dict exists $names $name]
            if {$keep} {
                incr kept
            }
        } elseif {[regexp {^\*(\d+) (\S+)$} $line all index name]} {
            dict set map "*$index" [regsub -all {\\(.)} $name {\1}]
        }
        if {$keep} {
            puts $out $line
        }
    }
    close $in
    close $out
    file rename -force $spef.part $spef
    return $kept
}
foreach corner {slow fast} {
    set kept [keep_nets ${clock_spef}_$corner.spef $clock_nets]
    if {$kept != [dict size $clock_nets]} {
        error "route: $kept of [dict size $clock_nets] clock nets in the placement estimate at $corner"
    }
}

# global_route_parasitics sets every net's parasitics from its global route
# and then the clock nets' from their placement estimates.
proc global_route_parasitics {} {
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        read_spef -corner $corner ${::clock_spef}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow that is left.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
global_route_parasitics

# The port budgets' reference pins are taken again on the routes. Those of
# the session's start were chosen without wires, and on the routes one stood
# 6 ps from the registers' mean at the slow corner.
read_constraints $::env(SLICE_SDC)
global_route_parasitics
write_figures $reports/global_route_figures.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# The routes change the wires that the repair at the tree assumed. Any miss
# at either corner is repaired here, before the detailed route. The bus
# repeaters move the routes of their neighbours, so a second round follows
# when the first leaves a miss. Setup keeps 20 ps in hand, because the L2
# input paths came out 5 ps worse after extraction than at global route.
set setup_margin 20
set hold_margin  10
foreach round {1 2} {
    set setup_wns [sta::worst_slack -max -corner slow]
    set hold_wns  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    puts [format "route: at global route, round %d, setup %.1f ps, hold %.1f ps" $round $setup_wns $hold_wns]
    if {$setup_wns >= $setup_margin && $hold_wns >= $hold_margin} break

    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin $setup_margin
    join_regions
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_$round.rpt
    global_route_parasitics
    read_constraints $::env(SLICE_SDC)
    global_route_parasitics
    write_figures $reports/global_route_repaired_figures_$round.rpt
}

# Detailed routing starts only when timing is nearly met, because a miss
# found after it costs another route. The bound is wider than the pipe's,
# because the ROB head path keeps a miss of about 20 ps under the global
# routes, and extracted setup on this kit has come out 20 to 45 ps better
# than the global-route estimate.
set nearly_met -30
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded                          > $reports/global_route_setup_paths.rpt
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$setup_wns < $nearly_met || $hold_wns < $nearly_met} {
    error [format "route: timing not met at global route (setup %.1f ps, hold %.1f ps)" $setup_wns $hold_wns]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The buses' layer ranges served placement and global routing, and the
# guides keep them. Left on, they held the detailed router for more than
# 20 minutes in passes over the bus segments after it had no violation left.
set ranged_nets {}
foreach net [$block getNets] {
    if {[string match bus_segment* [$net getName]]} {
        lappend ranged_nets [sta::db_net_to_sta $net]
    }
}
release_layers $ranged_nets
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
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
foreach tag $::env(SLICE_VT) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
