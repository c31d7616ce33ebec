# ============================================================================
# cts.tcl  Clock tree, timing repair and legalization of the pipe
# ============================================================================

set ::clock_tree_built 0
source [file join [file dirname [info script]] corners.tcl]

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Port buffers and design repair
# ----------------------------------------------------------------------------
# Every pipe port goes straight to a register, and sign-off wants a buffer
# between each switching port and the logic.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Depth macros off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own and clock them
# well ahead of the flops. They leave the clock net now and join the register
# tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName]/clk is open"
    }
    lappend macro_clocks [list $pin $net]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers keep the insertion short. The skew bound keeps each port
# register well inside the 50 ps off the mean arrival that sign-off allows,
# and a slew of 70 ps at SS stays under its limit of 60 ps at TT.
set root_buffer  BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -max_skew 40 -max_slew 70 -apply_ndr none

# ----------------------------------------------------------------------------
# Depth macros on the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin joins the ungated leaf net whose driver stands nearest
# to it. Leaf nets are found by walking down from the macro's old net through
# tree buffers only, so no clock gate lies between. The macro gets a buffer of
# its own beside that driver, because its pin up to 49 um away on the leaf
# net itself gave 41 flops of that leaf a clock slew of 69 ps at TT, over the
# 60 ps that sign-off allows.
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

set macro_clock_buffer BUFx4_ASAP7_75t_L
foreach entry $macro_clocks {
    lassign $entry pin root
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
        error "cts: no register leaf net under [$root getName] for [[$pin getInst] getName]"
    }
    $pin connect $best
    set macro_name [[$pin getInst] getName]
    lassign [[driver_of $best] getAvgXY] found x y
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro_name/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${macro_name}_clock -net_name ${macro_name}_clock
    puts [format "cts: %s/clk on %s, %.1f um from its driver" \
        $macro_name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(PIPE_SDC)
estimate_parasitics -placement

report_clock_skew                                > $reports/cts_skew_before_repair.rpt
report_worst_slack -max                          > $reports/cts_before_repair.rpt
report_worst_slack -min                          >> $reports/cts_before_repair.rpt
report_tns                                       >> $reports/cts_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
# Hold keeps 10 ps in hand, because flat timing at the top reads hold inside
# a block 4 to 6 ps worse than the block alone. A margin of 15 ps put a hold
# buffer on nearly every scan link (5,056 in all).
set setup_margin 10
set hold_margin  10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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

source [file join [file dirname [info script]] figures.tcl]
write_figures $reports/cts_figures.rpt

write_db $::env(STAGE_OUT)
