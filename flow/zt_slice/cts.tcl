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

# Hold delay on the net from an input port to its buffer delays every branch
# behind it, the setup-critical ones too (l2_rsp_valid carried five hold
# buffers there in front of the fill credit counters). These nets are kept
# from repair, so hold buffers go on the branches that need them. The clock
# ports are left to the tree builder.
set kept_stems 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ctl_clk}} continue
    [$bterm getNet] setDoNotTouch 1
    incr kept_stems
}
puts "cts: $kept_stems input port nets kept from repair"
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
# 30 ps that sign-off allows each port register off the mean arrival. Leaf
# clusters of at most 24 sinks within 30 um cut the insertion on extracted
# wires from 664 to 587 ps, but spread the registers over 120 ps instead of
# 63 and left 3,100 more cells after repair, so the defaults stand.
# The upper half of the tree gets the wide, spaced wires of the non-default
# rule. Without it the trunk's long nets in the south strip came out 40 ps
# later on extracted wires than the tree was built for, and the south
# strip's registers up to 90 ps after the north strip's.
set root_buffer  BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -max_skew 25 -max_slew 70 -apply_ndr half

# ----------------------------------------------------------------------------
# ROB macros on the register tree
# ----------------------------------------------------------------------------
# The macros are fed by a repeated branch of their own: a buffer beside each
# clock pin, one fan-out buffer in front of the column and repeaters every
# 50 um back to a tree buffer. In release 1.0 they stood 200 um from the
# nearest leaf buffer, and a single buffer at the end of such a wire clocked
# them 90 ps after the registers. The tree buffer is the one whose arrival
# plus the branch's estimated delay comes nearest the target without passing
# it, or else the earliest, and delay buffers in front of the fan-out buffer
# then make up the rest.
proc buffer_nets {root} {
    set nets {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# new_buffer LOADS CELL X Y puts a clock buffer in front of LOADS (pin
# names) and gives its instance.
proc new_buffer {loads cell x y} {
    insert_buffer -load_pins [get_pins $loads] -buffer_cell $cell -location [list $x $y] \
        -buffer_name rob_macro_clock -net_name rob_macro_clock
    set iterm [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
    return [[driver_of [$iterm getNet]] getInst]
}

# remove_branch PINS INSTANCES takes a branch out again and leaves the macro
# clock pins open.
proc remove_branch {pins instances} {
    set nets {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lappend nets [$iterm getNet]
        $iterm disconnect
    }
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend nets [$iterm getNet]
        }
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

proc macro_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin slow]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)
estimate_parasitics -placement
set register_mean [mean_insertion clk slow]

# The macros are clocked ahead of the registers, because their inputs need
# 50 ps of hold at every corner and their read data has 650 ps to spare.
set macro_lead  60.0
set macro_target [expr {$register_mean - $macro_lead}]

# Branch end in front of the column
set pin_xs {}
set pin_ys {}
foreach entry $macro_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] found x y
    lappend pin_xs [ord::dbu_to_microns $x]
    lappend pin_ys [ord::dbu_to_microns $y]
}
set end_x [expr {[tcl::mathfunc::min {*}$pin_xs] - 4.0}]
set end_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

# Candidate tree buffers with their arrival and distance
set repeater_pitch 50.0
set candidates {}
foreach net [buffer_nets [lindex $macro_clocks 0 1]] {
    set driver [driver_of $net]
    lassign [$driver getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set distance [expr {abs($end_x - $x) + abs($end_y - $y)}]
    lappend candidates [list $net [pin_arrival [iterm_name $driver] slow] $x $y $distance]
}

# The first estimate of a stage's delay is corrected after each try.
set stage_delay 25.0
set macro_buffer  BUFx4_ASAP7_75t_L
set fanout_buffer BUFx12f_ASAP7_75t_L
set repeater      BUFx8_ASAP7_75t_L
set tried {}
for {set attempt 0} {1} {incr attempt} {
    if {$attempt >= 4} {
        error "cts: no tree buffer feeds the ROB macros near $macro_target ps"
    }

    # Latest estimate that stays ahead of the target, else the earliest
    set best {}
    set fallback 0
    set earliest {}
    foreach candidate $candidates {
        lassign $candidate net arrival x y distance
        if {[$net getName] in $tried} continue
        set stages [expr {int(ceil($distance / $repeater_pitch)) + 1}]
        set estimate [expr {$arrival + $stages * $stage_delay}]
        if {$earliest eq {} || $estimate < [lindex $earliest 5]} {
            set earliest [list $net $arrival $x $y $distance $estimate]
        }
        if {$estimate > $macro_target} continue
        if {$best eq {} || $estimate > [lindex $best 5]} {
            set best [list $net $arrival $x $y $distance $estimate]
        }
    }
    if {$best eq {}} {
        if {$earliest eq {}} {
            error "cts: no tree buffer left to feed the ROB macros"
        }
        puts [format "cts: no tree buffer reaches the ROB macros by %.1f ps, the earliest by %.1f ps" \
            $macro_target [lindex $earliest 5]]
        set best $earliest
        set fallback 1
    }
    lassign $best source source_arrival source_x source_y distance estimate
    lappend tried [$source getName]

    # Branch from the macros back to the tree buffer
    set branch {}
    set macro_pins {}
    foreach entry $macro_clocks x $pin_xs y $pin_ys {
        lassign $entry pin root
        $pin connect $source
        set name [[$pin getInst] getName]/clk
        lappend branch [new_buffer [list $name] $macro_buffer [expr {$x - 1.0}] $y]
        lappend macro_pins $name
    }
    set loads {}
    foreach inst $branch {
        lappend loads [$inst getName]/A
    }
    set fanout [new_buffer $loads $fanout_buffer $end_x $end_y]
    lappend branch $fanout
    set head $fanout
    set repeaters [expr {int(ceil($distance / $repeater_pitch)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        # Along y first at the column, then along x at the source's row
        set along [expr {$index * $distance / ($repeaters + 1)}]
        set rise [expr {abs($end_y - $source_y)}]
        if {$along <= $rise} {
            set x $end_x
            set y [expr {$end_y + ($source_y > $end_y ? $along : -$along)}]
        } else {
            set x [expr {$end_x + ($source_x > $end_x ? 1 : -1) * ($along - $rise)}]
            set y $source_y
        }
        set head [new_buffer [list [$head getName]/A] $repeater $x $y]
        lappend branch $head
    }
    estimate_parasitics -placement

    set arrival [macro_arrival $macro_pins]
    set stage_delay [expr {($arrival - $source_arrival) / ($repeaters + 2)}]
    puts [format "cts: ROB macros from %s (%.1f ps, %.0f um) through %d repeaters at %.1f ps, estimate %.1f, target %.1f" \
        [$source getName] $source_arrival $distance $repeaters $arrival $estimate $macro_target]
    if {$fallback || $arrival <= $macro_target + $stage_delay / 2} break

    # Too late: the branch comes out again
    remove_branch $macro_pins $branch
}

# Delay buffers in front of the fan-out buffer
set added 0
set step 0.0
while {$arrival + $step / 2 < $macro_target} {
    if {$added >= 12} {
        error [format "cts: ROB macros at %.1f ps after %d delay buffers, target %.1f ps" \
            $arrival $added $macro_target]
    }
    new_buffer [list [$fanout getName]/A] $macro_buffer [expr {$end_x - 2.0 - $added}] $end_y
    incr added
    estimate_parasitics -placement
    set previous $arrival
    set arrival [macro_arrival $macro_pins]
    set step [expr {$arrival - $previous}]
}
foreach pin $macro_pins {
    puts [format "cts: %s at %.1f ps after %d delay buffers, target %.1f ps" \
        $pin [pin_arrival $pin slow] $added $macro_target]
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
repair_hold $hold_margin $setup_margin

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
