# ============================================================================
# cts.tcl  Clock trees, timing repair and legalization of the slice
# ============================================================================

set ::clock_tree_built 0
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] figures.tcl]

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Port buffers and design repair
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between each switching port and the logic.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
join_regions
detailed_placement

# ----------------------------------------------------------------------------
# ROB macros off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a tree of their own and clock them
# well ahead of the flops. They leave the clock net now and join the register
# tree once it stands. The pipes stay on the net, because the tree builder
# balances their clock pins against the insertion delay of their views.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "zt_pipe"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName]/clk is open"
    }
    lappend macro_clocks [list $pin $net]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees of clk and ctl_clk
# ----------------------------------------------------------------------------
# LVT buffers keep the insertion short. The skew bound is kept under the
# 30 ps that sign-off allows each port register off the mean arrival.
set root_buffer  BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -max_skew 40 -max_slew 70 -apply_ndr none

# ----------------------------------------------------------------------------
# ROB macros on the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own beside it, fed from the
# ungated leaf net whose driver stands nearest. Leaf nets are found by walking
# down from the macro's old net through tree buffers only, so no clock gate
# lies between. The hub's registers stand well west of the ROB column, so a
# leaf is far away and the buffer is moved up the tree, one level at a time,
# while that brings the macro nearer the registers' mean arrival.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDFH* $master]} {
                set drives_flops 1
            }
        }
        if {$drives_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# parent_net NET gives the net at the input of NET's tree buffer, or NULL.
proc parent_net {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return [[$inst findITerm A] getNet]
}

set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)
estimate_parasitics -placement
set register_mean [mean_insertion clk slow]

set macro_buffer BUFx4_ASAP7_75t_L
foreach entry $macro_clocks {
    lassign $entry pin root
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_distance {}
    foreach net [leaf_nets $root] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "cts: no register leaf net under [$root getName] for $name"
    }
    $pin connect $best
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $macro_buffer \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name [string map {. _} $name]_clock -net_name [string map {. _} $name]_clock
    set input [[[driver_of [$pin getNet]] getInst] findITerm A]

    estimate_parasitics -placement
    set arrival [pin_arrival $name/clk slow]
    set levels 0
    while {$arrival > $register_mean} {
        set parent [parent_net [$input getNet]]
        if {$parent eq "NULL"} break
        set previous [$input getNet]
        $input disconnect
        $input connect $parent
        estimate_parasitics -placement
        set moved [pin_arrival $name/clk slow]
        if {abs($moved - $register_mean) >= abs($arrival - $register_mean)} {
            $input disconnect
            $input connect $previous
            break
        }
        set arrival $moved
        incr levels
    }
    estimate_parasitics -placement
    puts [format "cts: %s/clk fed from %s, %d levels above the leaf, at %.1f ps against %.1f ps" \
        $name [[$input getNet] getName] $levels [pin_arrival $name/clk slow] $register_mean]
}

# ----------------------------------------------------------------------------
# Pipes balanced to the top's registers
# ----------------------------------------------------------------------------
# The tree builder balances a pipe's clock pin by the tree paths of its
# view, and left the pipes' registers about 40 ps ahead of the top's. Buffers
# go in front of each clock pin until the pipe's mean register arrival, the
# pin's arrival plus the pipe's own mean insertion from its run, is within
# half a buffer of the top's.
set pipe_insertion $::env(PIPE_INSERTION_SLOW)
set pipe_buffer BUFx4_ASAP7_75t_L
foreach index {0 1 2 3} {
    set pin [get_pins u_pipe$index/clk]
    set iterm [[[ord::get_db_block] findInst u_pipe$index] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set arrival [expr {[pin_arrival u_pipe$index/clk slow] + $pipe_insertion}]
    set step 0.0
    set added 0
    while {$arrival + $step / 2 < $register_mean} {
        if {$added >= 8} {
            error [format "cts: u_pipe%d at %.1f ps after %d buffers, registers at %.1f ps" \
                $index $arrival $added $register_mean]
        }
        insert_buffer -load_pins $pin -buffer_cell $pipe_buffer \
            -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 1.0 - $added}]] \
            -buffer_name u_pipe${index}_clock -net_name u_pipe${index}_clock
        incr added
        estimate_parasitics -placement
        set previous $arrival
        set arrival [expr {[pin_arrival u_pipe$index/clk slow] + $pipe_insertion}]
        set step [expr {$arrival - $previous}]
    }
    puts [format "cts: u_pipe%d clock pin behind %d buffers, registers at %.1f ps against %.1f ps" \
        $index $added $arrival $register_mean]
}

# ----------------------------------------------------------------------------
# ctl_clk held to the clk insertion delay
# ----------------------------------------------------------------------------
# The ctl_clk tree serves only the register block beside its pin, so it is
# far shorter than the clk tree, which waits for the pipes. Buffers are put
# in front of its root, one at a time along the south strip, until its
# registers' mean arrival at the slow corner is within half a buffer of
# clk's. The buffers are of the clk tree's kind, so that both trees scale
# alike at the fast corner.
set delay_buffer BUFx4_ASAP7_75t_L
set port_net [[$block findBTerm ctl_clk] getNet]
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found x port_y
set regs_box [lindex [[$block findRegion regs] getBoundaries] 0]
set delay_x  [expr {[ord::dbu_to_microns [$regs_box xMax]] + 2.0}]
set delay_y  [ord::dbu_to_microns $port_y]

set added 0
set mean [mean_insertion ctl_clk slow]
set step 0.0
while {$mean + $step / 2 < $register_mean} {
    if {$added >= 40} {
        error [format "cts: ctl_clk at %.1f ps after %d buffers, clk at %.1f ps" $mean $added $register_mean]
    }
    insert_buffer -net $port_net -buffer_cell $delay_buffer \
        -location [list [expr {$delay_x + 1.0 * $added}] $delay_y] \
        -buffer_name ctl_clk_delay -net_name ctl_clk_delay
    incr added
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_insertion ctl_clk slow]
    set step [expr {$mean - $previous}]
}
puts [format "cts: %d buffers ahead of ctl_clk, %.1f ps against clk at %.1f ps" $added $mean $register_mean]

# ----------------------------------------------------------------------------
# Port budgets from the trees
# ----------------------------------------------------------------------------
join_regions
detailed_placement
read_constraints $::env(SLICE_SDC)
estimate_parasitics -placement

report_clock_skew                                > $reports/cts_skew_before_repair.rpt
report_worst_slack -max                          > $reports/cts_before_repair.rpt
report_worst_slack -min                          >> $reports/cts_before_repair.rpt
report_tns                                       >> $reports/cts_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
# Hold keeps 10 ps in hand, as in the pipes, because the pipes' views are
# read at the top and flat timing reads hold a few ps worse.
set setup_margin 10
set hold_margin  10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

join_regions
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts                                                   > $reports/cts.rpt
report_clock_skew -setup                                     > $reports/cts_skew.rpt
report_clock_skew -hold                                      >> $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded                              > $reports/cts_setup_paths.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 \
        -format full_clock_expanded                          > $reports/cts_hold_paths_$corner.rpt
}
write_figures $reports/cts_figures.rpt

write_db $::env(STAGE_OUT)
