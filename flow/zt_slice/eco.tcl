# ============================================================================
# eco.tcl  Timing repair on the routed slice
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] figures.tcl]

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The global routes leave a few ps of error on the L2 input paths and on
# hold inside the hub, so the last misses are found here on extracted wires.
set spef [file rootname $::env(STAGE_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $spef
read_constraints $::env(SLICE_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
write_figures $reports/eco_before_figures.rpt

# Pipes whose registers run ahead of the top's on extracted wires, see below
set register_mean  [mean_insertion clk slow]
set pipe_insertion $::env(PIPE_INSERTION_SLOW)
set early_pipes 0
foreach index {0 1 2 3} {
    if {[pin_arrival u_pipe$index/clk slow] + $pipe_insertion < $register_mean} {
        incr early_pipes
    }
}

# Setup and hold each keep 8 ps in hand, which covers the difference between
# this extraction and sign-off's and the few ps that flat timing of the pipes
# adds to hold.
set setup_margin 8
set hold_margin  8
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]

if {$setup_wns >= $setup_margin && $hold_wns >= $hold_margin && $early_pipes == 0} {
    puts "eco: nothing to repair"
    file copy -force $reports/route_drc.rpt $reports/eco_drc.rpt
    write_db $::env(STAGE_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell's master and place are kept, so that the wires of each net
# whose cells were resized, moved or added can be taken up afterwards.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Pipes balanced again on extracted wires
# ----------------------------------------------------------------------------
# The clock tree stage balances each pipe against the top's registers with
# placement parasitics, and extraction adds about three times as much delay
# to the top's long tree as to the short branches in front of the pipes.
# Buffers therefore go in front of each pipe's clock pin again until the
# pipe's mean register arrival, the pin's arrival plus the pipe's own tree,
# is within half a buffer of the top's registers at the slow corner.
set pipe_buffer BUFx4_ASAP7_75t_L
foreach index {0 1 2 3} {
    set pin [get_pins u_pipe$index/clk]
    set driver [[[[$block findInst u_pipe$index] findITerm clk] getNet] getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set arrival [expr {[pin_arrival u_pipe$index/clk slow] + $pipe_insertion}]
    set step 0.0
    set added 0
    while {$arrival + $step / 2 < $register_mean} {
        if {$added >= 6} {
            error [format "eco: u_pipe%d at %.1f ps after %d buffers, registers at %.1f ps" \
                $index $arrival $added $register_mean]
        }
        insert_buffer -load_pins $pin -buffer_cell $pipe_buffer \
            -location [list [ord::dbu_to_microns $driver_x] [expr {[ord::dbu_to_microns $driver_y] - 1.0 - $added}]] \
            -buffer_name u_pipe${index}_balance -net_name u_pipe${index}_balance
        incr added
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        set previous $arrival
        set arrival [expr {[pin_arrival u_pipe$index/clk slow] + $pipe_insertion}]
        set step [expr {$arrival - $previous}]
    }
    puts [format "eco: u_pipe%d clock pin behind %d more buffers, registers at %.1f ps against %.1f ps" \
        $index $added $arrival $register_mean]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose

set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set state [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
foreach {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells changed, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets and fill
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/eco_drc.rpt -verbose 1

set fillers {}
foreach tag $::env(SLICE_VT) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
