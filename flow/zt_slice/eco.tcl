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
extract_from_def [file rootname $::env(STAGE_IN)].def $spef $reports/eco_extract.log
read_constraints $::env(SLICE_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
write_figures $reports/eco_before_figures.rpt

proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef
    }
}

# ----------------------------------------------------------------------------
# Changed nets routed again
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

proc route_changes {before removed congestion} {
    set block [ord::get_db_block]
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
    foreach name [dict keys $removed] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set rerouted $name $net
        }
    }
    foreach {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $changed cells changed, [dict size $rerouted] nets to route again"
    global_route -end_incremental -congestion_report_file $::reports/$congestion
}

# A marker that the router leaves is taken up in up to two more rounds, in
# which the signal nets at each marker lose their wires and are routed again.
# The layout of commit d662ef2 with its clock leaves resized kept one end of
# line marker between a clock leaf and a power rail at the north-east corner
# of u_pipe3.
proc marker_nets {report} {
    set names [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} {
                dict set names $name 1
            }
        }
    }
    close $file
    return [dict keys $names]
}

proc route_in_detail {} {
    set block [ord::get_db_block]
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $::reports/eco_drc.rpt -verbose 1
    for {set round 1} {$round <= 2} {incr round} {
        set names [marker_nets $::reports/eco_drc.rpt]
        if {![llength $names]} break
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -congestion_report_file $::reports/eco_congestion_markers.rpt
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
            -output_drc $::reports/eco_drc.rpt -verbose 1
        puts "eco: marker round $round, [llength $names] nets routed again: [join $names {, }]"
    }
}

proc place_fillers {} {
    set fillers {}
    foreach tag $::env(SLICE_VT) {
        lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Clock nets over the slew target
# ----------------------------------------------------------------------------
# Sign-off holds every register clock pin to 60 ps of slew at the typical
# corner. The tree builder sizes its leaves on placement estimates, and the
# layout of commit a48501c had 46 register clock pins over the limit, under
# leaves that drive 25 to 37 registers in the reorder buffer's dense
# columns. Clock nets that clock registers and whose sinks see more than
# 60 ps at the slow corner are repaired here, before any timing repair, and
# the nets above the leaves, which clock no register, are left alone. The
# target at SS is the limit itself, because a leaf whose wire sets the slew
# keeps most of it at TT: one BUFx16f leaf read 64.0 ps at SS and 59.9 ps at
# TT.
#
# A slow net's driver first takes the smallest larger buffer that brings its
# sinks under the target, in the driver's Vt, while the driver's own input
# net stays within 2 ps of its slew before. A net that no size brings under,
# or that is still over after a size, is split in two along its longer side:
# the half further from the driver moves to a copy of the driver at that
# half's centre, on the same input net, so every sink keeps its depth in the
# tree. The changed nets are then routed, the layout is extracted again, and
# the nets are judged again, for at most three rounds. In the layout of
# commit a5edaf5, sized in one round without new wires, the resized leaves'
# nets were routed again through the congested corner north-east of u_pipe3
# and their registers saw up to 73.5 ps at SS.
set clock_slew_target 60.0
set clock_sizes {BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
            return 1
        }
    }
    return 0
}

proc slow_clock_nets {} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {![clocks_registers $net]} continue
        set worst [worst_sink_slew $net]
        if {$worst > $::clock_slew_target} {
            lappend slow [list $net $worst]
        }
    }
    return $slow
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc size_clock_driver {net} {
    set inst   [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([RLS]+)$} $master all drive vt
    set feed [input_net $inst]
    set feed_limit [expr {max($::clock_slew_target, [worst_sink_slew $feed] + 2.0)}]
    set start [lsearch $::clock_sizes $drive]
    foreach size [lrange $::clock_sizes [expr {$start + 1}] end] {
        replace_cell [$inst getName] ${size}_ASAP7_75t_$vt
        if {[worst_sink_slew $net] <= $::clock_slew_target && [worst_sink_slew $feed] <= $feed_limit} {
            return $size
        }
    }
    replace_cell [$inst getName] $master
    return {}
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc split_clock_net {net} {
    set block [ord::get_db_block]
    set inst  [[$net getFirstOutput] getInst]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set loads  [lsort -integer -index $axis $loads]
    set half   [expr {[llength $loads] / 2}]
    set low    [lrange $loads 0 [expr {$half - 1}]]
    set high   [lrange $loads $half end]
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low_gap   [expr {abs([mean_of [lmap load $low {lindex $load $axis}]] - $driver_at)}]
    set high_gap  [expr {abs([mean_of [lmap load $high {lindex $load $axis}]] - $driver_at)}]
    set moved [expr {$low_gap > $high_gap ? $low : $high}]

    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$::clock_rounds]
    $copy setOrigin [expr {round([mean_of [lmap load $moved {lindex $load 1}]])}] \
        [expr {round([mean_of [lmap load $moved {lindex $load 2}]])}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$net getName]_split$::clock_rounds]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [input_net $inst]
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    return [list [$copy getName] [llength $moved] [llength $loads]]
}

set clock_rounds 0
set sized_nets [dict create]
while {$clock_rounds < 3} {
    set slow_clock [slow_clock_nets]
    puts "eco: [llength $slow_clock] clock nets over $clock_slew_target ps of slew"
    if {![llength $slow_clock]} break
    incr clock_rounds
    if {$clock_rounds == 1} {
        remove_fillers
    }
    set before [cell_states]
    set split_nets [dict create]
    global_route -start_incremental
    foreach entry $slow_clock {
        lassign $entry net slew
        set name [$net getName]
        if {![dict exists $sized_nets $name]} {
            set size [size_clock_driver $net]
            if {$size ne ""} {
                dict set sized_nets $name 1
                puts [format "eco: %s, %.1f ps of slew, driver sized to %s, %.1f ps" $name $slew $size [worst_sink_slew $net]]
                continue
            }
        }
        if {[llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]] < 2} {
            puts [format "eco: %s, %.1f ps of slew, one load, left as it is" $name $slew]
            continue
        }
        lassign [split_clock_net $net] copy moved loads
        dict set split_nets $name 1
        puts [format "eco: %s, %.1f ps of slew, %d of %d loads moved to %s" $name $slew $moved $loads $copy]
    }
    join_regions
    detailed_placement
    check_placement -verbose
    route_changes $before $split_nets eco_clock_congestion.rpt
    route_in_detail

    set clock_def [file rootname $::env(STAGE_OUT)]_clock.def
    set spef [file rootname $::env(STAGE_OUT)]_clock.spef
    write_def $clock_def
    extract_from_def $clock_def $spef $reports/eco_clock_extract.log
    read_parasitics
}
if {$clock_rounds} {
    puts "eco: clock nets repaired in $clock_rounds rounds"
    write_figures $reports/eco_clock_figures.rpt
}

# Pipes whose registers stand off the top's on extracted wires, see below.
# A pipe's offset is its mean register arrival, the pin's arrival plus the
# pipe's own tree, less the top's register mean, at one corner.
set register_mean(slow)  [mean_insertion clk slow]
set register_mean(fast)  [mean_insertion clk fast]
set pipe_insertion(slow) $::env(PIPE_INSERTION_SLOW)
set pipe_insertion(fast) $::env(PIPE_INSERTION_FAST)
set balance_tolerance 3.0

proc pipe_offset {index {corner slow}} {
    upvar #0 register_mean register_mean pipe_insertion pipe_insertion
    return [expr {[pin_arrival u_pipe$index/clk $corner] + $pipe_insertion($corner) - $register_mean($corner)}]
}

proc pipe_score {index} {
    return [expr {max(abs([pipe_offset $index slow]), abs([pipe_offset $index fast]))}]
}

set unbalanced_pipes 0
foreach index {0 1 2 3} {
    if {[pipe_score $index] > $balance_tolerance} {
        incr unbalanced_pipes
    }
}

# Hold keeps 8 ps in hand, which covers the difference between this
# extraction and sign-off's and the few ps that flat timing of the pipes adds
# to hold. Setup keeps 30 ps, the release's 25 ps and that difference, and
# hold repair takes no path under it.
set setup_margin 30
set hold_margin  8
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]

# The nets between planned bus repeaters are kept from repair, so no stage
# mends their slew. A segment whose loads see more than 300 ps at the slow
# corner is repaired below: the layout of commit 88cbb4e had three segments
# of fill_data 5 to 27 ps over the 320 ps limit.
set slew_target 300.0
proc slow_bus_segments {} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match bus_segment* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst > $::slew_target} {
            lappend slow [list $net $worst]
        }
    }
    return $slow
}
set slow_segments [slow_bus_segments]
puts "eco: [llength $slow_segments] bus segments over $slew_target ps of slew"

if {$setup_wns >= $setup_margin && $hold_wns >= $hold_margin && $unbalanced_pipes == 0 && ![llength $slow_segments]} {
    puts "eco: nothing to repair"
    if {$clock_rounds == 0} {
        file copy -force $reports/route_drc.rpt $reports/eco_drc.rpt
    } else {
        place_fillers
    }
    write_db $::env(STAGE_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
set before [cell_states]
set removed_nets [dict create]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Pipes balanced again on extracted wires
# ----------------------------------------------------------------------------
# The clock tree stage balances each pipe against the top's registers with
# placement parasitics, which leaves each pipe some ps off. A pipe early at
# the slow corner gets buffers in front of its clock pin until it is no
# longer early. The buffers in front of the pin are then sized, among the
# buffers of both Vts, to the least offset over both corners. The pipes' trees
# are a smaller share of their insertion than the top's, so a pipe balanced
# at the slow corner stands a few ps early at the fast one. One whole buffer
# moved a pipe by about 30 ps, so without the sizing a pipe could end up
# 30 ps late.
set pipe_buffer  BUFx4_ASAP7_75t_L
set pipe_sizes {}
foreach tag {L R} {
    foreach drive {2 3 4 5 6f 8 10 12f} {
        lappend pipe_sizes BUFx${drive}_ASAP7_75t_$tag
    }
}

# Sizes each balance buffer in front of the pin, the pin's driver first, to
# the least offset over both corners. A size changes the nets' loads but not
# their wires, so the parasitics stand.
proc size_chain {index} {
    set block [ord::get_db_block]
    set net   [[[$block findInst u_pipe$index] findITerm clk] getNet]
    set sizes {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp "^u_pipe${index}_(clock|balance)" [$inst getName]]} break
        set best [[$inst getMaster] getName]
        set best_score [pipe_score $index]
        foreach size $::pipe_sizes {
            replace_cell [$inst getName] $size
            set score [pipe_score $index]
            if {$score < $best_score} {
                set best_score $score
                set best $size
            }
        }
        replace_cell [$inst getName] $best
        lappend sizes [string map {_ASAP7_75t {}} $best]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [join $sizes ,]
}

foreach index {0 1 2 3} {
    set pin   [get_pins u_pipe$index/clk]
    set start [format "%.1f and %.1f" [pipe_offset $index slow] [pipe_offset $index fast]]
    set added 0
    set sized [size_chain $index]
    while {[pipe_offset $index slow] < -$balance_tolerance} {
        if {$added >= 6} {
            error [format "eco: u_pipe%d %.1f ps off after %d buffers" $index [pipe_offset $index] $added]
        }
        set score_before [pipe_score $index]
        set driver [[[[$block findInst u_pipe$index] findITerm clk] getNet] getFirstOutput]
        lassign [$driver getAvgXY] found driver_x driver_y
        insert_buffer -load_pins $pin -buffer_cell $pipe_buffer \
            -location [list [ord::dbu_to_microns $driver_x] [expr {[ord::dbu_to_microns $driver_y] - 1.0}]] \
            -buffer_name u_pipe${index}_balance -net_name u_pipe${index}_balance
        set buffer [[[[[$block findInst u_pipe$index] findITerm clk] getNet] getFirstOutput] getInst]
        read_parasitics
        set sized [size_chain $index]

        # A buffer that leaves the pipe further off than before comes out again
        if {[pipe_score $index] >= $score_before} {
            remove_buffers [get_cells [$buffer getName]]
            read_parasitics
            set sized [size_chain $index]
            break
        }
        incr added
    }
    puts [format "eco: u_pipe%d %.1f ps (slow) and %.1f ps (fast) off the top's registers behind %d more buffers, sized %s, was %s ps" \
        $index [pipe_offset $index slow] [pipe_offset $index fast] $added $sized $start]
}

# ----------------------------------------------------------------------------
# ctl_clk held to clk on extracted wires
# ----------------------------------------------------------------------------
# Extraction adds more to the long clk tree than to the short ctl_clk tree
# with its delay buffers, so ctl_clk comes out about 20 ps early. Buffers go
# in front of the delay chain, as at the tree, and the first is sized to the
# least offset at the slow corner.
proc control_offset {} {
    return [expr {[mean_insertion ctl_clk slow] - $::register_mean(slow)}]
}

set control_start [control_offset]
set added 0
while {[control_offset] < -$balance_tolerance && $added < 4} {
    set offset_before [control_offset]
    foreach iterm [[[$block findBTerm ctl_clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] chain_x chain_y
        }
    }
    insert_buffer -net [[$block findBTerm ctl_clk] getNet] -buffer_cell $pipe_buffer \
        -location [list [ord::dbu_to_microns $chain_x] [expr {[ord::dbu_to_microns $chain_y] + 1.0}]] \
        -buffer_name ctl_clk_balance -net_name ctl_clk_balance
    foreach iterm [[[$block findBTerm ctl_clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    read_parasitics
    set best      [[$buffer getMaster] getName]
    set best_gap  [expr {abs([control_offset])}]
    foreach size $pipe_sizes {
        replace_cell [$buffer getName] $size
        if {abs([control_offset]) < $best_gap} {
            set best_gap [expr {abs([control_offset])}]
            set best $size
        }
    }
    replace_cell [$buffer getName] $best
    if {abs([control_offset]) >= abs($offset_before)} {
        remove_buffers [get_cells [$buffer getName]]
        read_parasitics
        break
    }
    incr added
}
puts [format "eco: ctl_clk %.1f ps off clk behind %d more buffers, was %.1f ps" [control_offset] $added $control_start]

# ----------------------------------------------------------------------------
# Input budgets from the flat mean arrival
# ----------------------------------------------------------------------------
# The slice's input budgets count from the top's register mean, and flat
# timing across both levels counts them from the mean of every register,
# which the pipes hold four fifths of. Where the flat mean comes earlier, the
# inputs' hold is repaired against it, so that both readings keep the margin.
set top_registers [dict size [dict get [::clock_arrival::sinks clk] slow]]
set pipe_registers $::env(PIPE_REGISTERS)
set flat_shift 0.0
foreach corner {slow fast} {
    set sum [expr {$top_registers * $register_mean($corner)}]
    foreach index {0 1 2 3} {
        set sum [expr {$sum + $pipe_registers * ($register_mean($corner) + [pipe_offset $index $corner])}]
    }
    set flat_mean [expr {$sum / ($top_registers + 4 * $pipe_registers)}]
    set flat_shift [expr {max($flat_shift, $register_mean($corner) - $flat_mean)}]
    puts [format "eco: flat mean %.1f ps against the top's %.1f ps at %s" $flat_mean $register_mean($corner) $corner]
}
set core_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk ctl_clk scan_en ctl_rst_n} || [string match axi_* $name]} continue
    lappend core_inputs $port
}
if {$flat_shift > 0} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$flat_shift}] $core_inputs
    read_parasitics
    puts [format "eco: hold of %d core inputs repaired %.1f ps ahead of the top's mean" [llength $core_inputs] $flat_shift]
}

# ----------------------------------------------------------------------------
# Hold buffers that the extracted wires do not need
# ----------------------------------------------------------------------------
# Repair at the tree and on the global routes times the clock on estimates,
# and there the input registers stood later against the registers' mean
# than on the routed tree: on extracted wires the inputs held by 60 ps and
# more behind four or five hold buffers. Hold buffers that touch one another
# form a group, which gives up buffers while the sum of their delays at FF,
# taken high, stays within the group's least hold slack less the margin and
# 7 ps for the wires that the removal changes. Repair below puts back what
# the new routes need.
set hold_delay [dict create HB4xp67 45.0 HB3xp67 36.0 HB2xp67 29.0 HB1xp67 21.0]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set groups [$inst getName] [$inst getName]
    }
}
proc group_of {name} {
    upvar #0 groups groups
    while {[dict get $groups $name] ne $name} {
        set name [dict get $groups $name]
    }
    return $name
}
foreach name [dict keys $groups] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [[$other getInst] getName]
            if {$neighbour ne $name && [dict exists $groups $neighbour]} {
                dict set groups [group_of $neighbour] [group_of $name]
            }
        }
    }
}
set members [dict create]
set least [dict create]
foreach name [dict keys $groups] {
    set root [group_of $name]
    dict lappend members $root $name
    set slack [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $slack]} {
        set slack 0.0
    }
    if {![dict exists $least $root] || $slack < [dict get $least $root]} {
        dict set least $root $slack
    }
}
set recovered {}
dict for {root names} $members {
    set budget [expr {[dict get $least $root] - $hold_margin - 7.0}]
    foreach name $names {
        set cell [[[$block findInst $name] getMaster] getName]
        set delay 25.0
        dict for {prefix value} $hold_delay {
            if {[string match $prefix* $cell]} {
                set delay $value
            }
        }
        if {$delay > $budget} continue
        set budget [expr {$budget - $delay}]
        lappend recovered $name
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set removed_nets [$net getName] 1
            }
        }
    }
}
if {[llength $recovered]} {
    remove_buffers [get_cells $recovered]
}
puts "eco: [llength $recovered] of [dict size $groups] hold buffers taken out in [dict size $members] groups"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The first repeater of each bus stands at the bus's driver and feeds both
# sides, so its segment is the longest: in commit 88cbb4e the slowest
# carried 374 um of wire to repeaters 130 um west and east and two pipe pins,
# from a BUFx24. A slow segment with loads on both sides gets a BUFx12f
# beside its driver for each side. One with loads on one side gets a BUFx12f
# halfway to its farthest load. Repair for slew over the whole die instead put
# 530 buffers on 500 nets.
proc split_loads {net loads x y vt} {
    set pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}]
    set repeater [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_$vt \
        -location [list $x $y] -buffer_name bus_repeater -net_name bus_segment]]
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
    return [$repeater getName]
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $slow_segments {
    lassign $entry net slew
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]
    regexp {_([RLS]+)$} [[[$driver getInst] getMaster] getName] all vt
    set sides [dict create -1 {} 1 {}]
    set reach [dict create -1 0.0 1 0.0]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set offset [expr {double($x) / $dbu - $driver_x}]
        set side [expr {$offset < 0 ? -1 : 1}]
        dict lappend sides $side $iterm
        dict set reach $side [expr {max([dict get $reach $side], abs($offset))}]
    }
    $net setDoNotTouch 0
    set added {}
    if {[llength [dict get $sides -1]] && [llength [dict get $sides 1]]} {
        foreach side {-1 1} {
            lappend added [split_loads $net [dict get $sides $side] [expr {$driver_x + 2.0 * $side}] $driver_y $vt]
        }
    } else {
        set side [expr {[llength [dict get $sides -1]] ? -1 : 1}]
        set x [expr {$driver_x + $side * [dict get $reach $side] / 2}]
        lappend added [split_loads $net [dict get $sides $side] $x $driver_y $vt]
    }
    $net setDoNotTouch 1
    puts [format "eco: %s, %.1f ps of slew, split by %s" [$net getName] $slew [join $added ", "]]
}

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin

join_regions
detailed_placement
check_placement -verbose

route_changes $before $removed_nets eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets and fill
# ----------------------------------------------------------------------------
route_in_detail
place_fillers
write_db $::env(STAGE_OUT)
