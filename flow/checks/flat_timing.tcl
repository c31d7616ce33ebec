# ============================================================================
# flat_timing.tcl  Flat slice timing and port skew between levels
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

set started [clock milliseconds]
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set top     zt_slice
set block   zt_pipe

set figures_file $::env(FLAT_FIGURES)
set report_file  $::env(FLAT_REPORT)
file mkdir [file dirname $figures_file] [file dirname $report_file]
file delete -force $figures_file $report_file

# ----------------------------------------------------------------------------
# Figures and failures
# ----------------------------------------------------------------------------
set figures  {}
set failures {}

proc figure {key value} {
    lappend ::figures [list $key $value]
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc peak_memory_mb {} {
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    if {[regexp {VmHWM:\s+(\d+)\s+kB} $text -> kilobytes]} {
        return [expr {$kilobytes / 1024}]
    }
    return unknown
}

# Writes the figures, then ends the session with 1 if anything failed.
proc finish {} {
    figure runtime_s      [expr {([clock milliseconds] - $::started) / 1000}]
    figure peak_memory_mb [peak_memory_mb]
    figure result         [expr {[llength $::failures] ? "FAIL" : "pass"}]
    foreach message $::failures {
        figure failure $message
    }
    set width [tcl::mathfunc::max {*}[lmap row $::figures { string length [lindex $row 0] }]]
    set out [open $::figures_file w]
    foreach row $::figures {
        puts $out [format "%-*s  %s" $width [lindex $row 0] [lindex $row 1]]
    }
    close $out
    exit [expr {[llength $::failures] > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set sdc          $::env(FLAT_SDC)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set pipe_netlist $::env(FLAT_PIPE_NETLIST)
set pipe_spef    $::env(FLAT_PIPE_SPEF)

figure mode         $mode
figure corner       $corner
figure sdc          $sdc
figure top_netlist  $top_netlist
figure top_spef     $top_spef
figure pipe_netlist $pipe_netlist
figure pipe_spef    $pipe_spef

set libraries {}
foreach tag $kit(vt_tags) {
    lappend libraries {*}$kit(libs,$corner,$tag)
}
foreach name $kit(macros) {
    lappend libraries $kit(macro_lib,$name)
}
foreach path [list $sdc $top_netlist $top_spef $pipe_netlist $pipe_spef {*}$libraries] {
    if {![file isfile $path]} {
        fail "missing input $path"
    }
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach library $libraries {
    read_liberty $library
}

# The partition copies are found in the top netlist by their module.
set source [open $top_netlist]
set pipes [lsort [lmap {line name} [regexp -all -line -inline "^\\s*$block\\s+(\\S+)\\s*\\(" [read $source]] { set name }]]
close $source
figure pipe_instances $pipes
if {![llength $pipes]} {
    fail "no $block instance in $top_netlist"
    finish
}

read_verilog $pipe_netlist
read_verilog $top_netlist
link_design $top

set leaf_cells 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    incr leaf_cells
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
figure leaf_cells     $leaf_cells
figure unlinked_cells [llength $unlinked]
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells have no Liberty view, first [lindex $unlinked 0]"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
read_spef $top_spef
foreach instance $pipes {
    read_spef -path $instance $pipe_spef
}

# The port budgets of the SDC count from the mean register arrival only once
# the tree is taken as built. Flat, that mean covers the pipes' registers too.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
    finish
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load, because
# nets with a driver alone (open CON pins of full adders, unread inputs) have
# no SPEF entry.
proc loads_of {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load]} {
            incr count
        }
    }
    $pins finish
    return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_drivers 0
set bare_drivers {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set port [get_ports -quiet $name]
        set pin [expr {[llength $port] ? [sta::get_port_pin $port] : "NULL"}]
    }
    if {$pin ne "NULL" && [loads_of $pin] == 0} {
        incr open_drivers
    } else {
        lappend bare_drivers $name
    }
}
figure unannotated_open_drivers   $open_drivers
figure unannotated_loaded_drivers [llength $bare_drivers]
if {[llength $bare_drivers]} {
    fail "[llength $bare_drivers] drivers with loads have no parasitics, first [lindex $bare_drivers 0]"
}

# The timer's report passes a net that crosses a pipe boundary while either
# side has parasitics, so each side is looked up in its own SPEF. The pipe's
# must hold every port wired inside (*P), the top's every pipe pin wired
# outside (*I).
proc spef_lines {pattern file} {
    if {[catch {exec grep -E $pattern $file} text]} {
        return {}
    }
    return [split $text "\n"]
}

set pipe_side {}
foreach line [spef_lines {^\*P } $pipe_spef] {
    dict set pipe_side [string map {\\ {}} [lindex $line 1]] 1
}
set mapped {}
foreach line [spef_lines "^\\*\[0-9\]+ ([join $pipes |])\$" $top_spef] {
    dict set mapped [lindex $line 0] [lindex $line 1]
}
set top_side {}
foreach line [spef_lines {^\*I [^ ]+:[^ ]+ } $top_spef] {
    if {![regexp {^\*I (\S+):(\S+) } $line -> owner port]} continue
    if {[dict exists $mapped $owner]} {
        set owner [dict get $mapped $owner]
    }
    dict set top_side $owner/[string map {\\ {}} $port] 1
}

set boundary_pins 0
set missing_pipe_side {}
set missing_top_side {}
foreach instance $pipes {
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        set port [string range $name [string length $instance/] end]
        set net [$pin net]
        set inside 0
        set outside 0
        if {$net ne "NULL"} {
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} {
                set other [$pins next]
                if {[$other is_top_level_port]} {
                    set outside 1
                } elseif {[$other is_leaf]} {
                    if {[string match $instance/* [get_full_name $other]]} {
                        set inside 1
                    } else {
                        set outside 1
                    }
                }
            }
            $pins finish
        }
        incr boundary_pins
        if {$inside && ![dict exists $pipe_side $port]} {
            dict set missing_pipe_side $port 1
        }
        if {$outside && ![dict exists $top_side $name]} {
            lappend missing_top_side $name
        }
    }
}
figure boundary_pins_checked         $boundary_pins
figure boundary_unannotated_pipe_side [dict size $missing_pipe_side]
figure boundary_unannotated_top_side  [llength $missing_top_side]
if {[dict size $missing_pipe_side]} {
    fail "[dict size $missing_pipe_side] wired pipe ports have no net in $pipe_spef, first [lindex [dict keys $missing_pipe_side] 0]"
}
if {[llength $missing_top_side]} {
    fail "[llength $missing_top_side] wired pipe pins have no connection in $top_spef, first [lindex $missing_top_side 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc level_of {name} {
    foreach instance $::pipes {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# Levels that a path passes in order, such as top>u_pipe2
proc path_levels {end} {
    set levels {}
    foreach point [get_property $end points] {
        set level [level_of [get_full_name [get_property $point pin]]]
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
    }
    return [join $levels >]
}

# Data pins of every pipe copy, for the paths that cross a boundary
set boundary {}
foreach instance $pipes {
    foreach pin [get_pins $instance/*] {
        if {[string range [get_full_name $pin] [string length $instance/] end] ni {clk scan_en}} {
            lappend boundary $pin
        }
    }
}

set out [open $report_file w]
puts $out "Flat timing of $top, mode $mode, corner $corner\n"
close $out

foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    figure ${check}_wns_ps       [format %.2f $worst]
    figure ${check}_tns_ps       [format %.2f $total]
    figure ${check}_violations   $count
    if {$worst < 0} {
        fail "$check slack [format %.2f $worst] ps at $count endpoints"
    }

    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack] 0 4]
    set crossing 0
    set rank 0
    foreach end $ends {
        set levels [path_levels $end]
        if {[string match *>* $levels]} {
            incr crossing
        }
        figure ${check}_path_[incr rank] [format "%.2f  %s -> %s  %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $levels]
    }
    figure ${check}_paths_crossing "$crossing of [llength $ends]"

    # Port paths apart, since their budgets count from the flat mean
    set at_ports 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[[get_property $end startpoint] is_top_level_port] || [[get_property $end endpoint] is_top_level_port]} {
            incr at_ports
        }
    }
    figure ${check}_violations_at_ports $at_ports

    # Worst paths across a boundary, from any start and between registers
    foreach {suffix from} [list "" {} _registers [list -from [all_registers -clock_pins]]] {
        set ends [find_timing_paths -path_delay $side {*}$from -through $boundary -group_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            figure ${check}_crossing${suffix}_wns_ps [format "%.2f  %s -> %s  %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [path_levels $end]]
        }
    }

    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 >> $report_file
}

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------
# Runs after the slack, so that warnings of the first timing update are not
# taken for the check's own.
with_output_to_variable setup_check { check_setup -verbose }
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $setup_check -> unconstrained
figure check_setup_lines       [llength [regexp -all -line -inline {\S.*$} $setup_check]]
figure unconstrained_endpoints $unconstrained
if {[string trim $setup_check] ne ""} {
    fail "check_setup: [lindex [split [string trim $setup_check] "\n"] 0]"
    set out [open $report_file a]
    puts $out "check_setup -verbose\n$setup_check"
    close $out
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# As sign-off takes them: the rising clk edge at the clock pin, midway
# between early and late, with macros left out.
set macro_cells $kit(macros)
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[[$instance liberty_cell] name] in $macro_cells} continue
    dict set registers [get_full_name $instance] $pin
}

proc clk_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

set arrivals {}
set by_level {}
dict for {name pin} $registers {
    set time [clk_arrival $pin]
    if {$time eq ""} continue
    dict set arrivals $name $time
    dict lappend by_level [level_of $name] $time
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

figure clock_arrival_basis "clk rise at register clock pins, midway between early and late, ps"
foreach level [concat top $pipes] {
    if {[dict exists $by_level $level]} {
        figure clock_arrival_${level}_ps [format "%.2f  (%d registers)" \
            [mean [dict get $by_level $level]] [llength [dict get $by_level $level]]]
    }
}
figure clock_arrival_flat_ps [format "%.2f  (%d registers)" [mean [dict values $arrivals]] [dict size $arrivals]]

# Entry of each pipe's own tree
foreach instance $pipes {
    set pins [[[get_pins $instance/clk] net] connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [$pin is_load] && [string match $instance/* [get_full_name $pin]]} {
            set time [clk_arrival $pin]
            if {$time ne ""} {
                figure clock_entry_${instance}_ps [format "%.2f  %s" $time [get_full_name $pin]]
            }
            break
        }
    }
    $pins finish
}

# ----------------------------------------------------------------------------
# Port skew between levels
# ----------------------------------------------------------------------------
# Port registers are those that a pipe's data ports reach through logic on
# either side, its own inside and the top's (or another pipe's) outside.
# Each must lie within 5% of the clk period of the mean of both sets.
set period [get_property [get_clocks clk] period]
set window [expr {0.05 * $period}]
figure port_skew_basis     "clk arrival of each pipe's port registers and of the registers at the other end of its ports, against the mean of both sets"
figure port_skew_window_ps [format %.1f $window]

proc registers_of {pins instance inside} {
    set found {}
    foreach pin $pins {
        set name [get_full_name [$pin instance]]
        if {[string match $instance/* $name] != $inside} continue
        if {[dict exists $::registers $name]} {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

foreach instance $pipes {
    set inputs  [get_pins $instance/* -filter "direction == input"]
    set outputs [get_pins $instance/* -filter "direction == output"]
    set inputs  [lmap pin $inputs {
        if {[string range [get_full_name $pin] [string length $instance/] end] in {clk scan_en}} continue
        set pin
    }]

    set own [concat \
        [registers_of [get_fanout -from $inputs -endpoints_only] $instance 1] \
        [registers_of [get_fanin -to $outputs -startpoints_only] $instance 1]]
    set other [concat \
        [registers_of [get_fanin -to $inputs -startpoints_only] $instance 0] \
        [registers_of [get_fanout -from $outputs -endpoints_only] $instance 0]]
    set own   [lsort -unique $own]
    set other [lsort -unique $other]

    set times {}
    set unclocked 0
    foreach name [concat $own $other] {
        if {[dict exists $arrivals $name]} {
            dict set times $name [dict get $arrivals $name]
        } else {
            incr unclocked
        }
    }
    set own_times   [lmap name $own { if {![dict exists $times $name]} continue; dict get $times $name }]
    set other_times [lmap name $other { if {![dict exists $times $name]} continue; dict get $times $name }]
    if {![llength $own_times] || ![llength $other_times]} {
        fail "$instance: no clk registers on one side of the boundary"
        continue
    }
    set centre [mean [dict values $times]]
    set worst_name ""
    set worst_gap 0.0
    dict for {name time} $times {
        if {abs($time - $centre) >= $worst_gap} {
            set worst_gap [expr {abs($time - $centre)}]
            set worst_name $name
        }
    }
    set low  [tcl::mathfunc::min {*}[dict values $times]]
    set high [tcl::mathfunc::max {*}[dict values $times]]
    set over [llength [lmap time [dict values $times] { if {abs($time - $centre) <= $window} continue; set time }]]

    figure ${instance}_port_registers       "[llength $own_times] own, [llength $other_times] at the other end, $unclocked on another clock left out"
    figure ${instance}_port_own_mean_ps     [format %.2f [mean $own_times]]
    figure ${instance}_port_other_mean_ps   [format %.2f [mean $other_times]]
    figure ${instance}_port_mean_ps         [format %.2f $centre]
    figure ${instance}_port_spread_ps       [format "%.2f  (%.2f to %.2f)" [expr {$high - $low}] $low $high]
    figure ${instance}_port_worst_ps        [format "%.2f  %s" $worst_gap $worst_name]
    figure ${instance}_port_over_window     $over
    if {$over} {
        fail "$instance: $over port registers lie over [format %.1f $window] ps from the boundary mean, worst [format %.2f $worst_gap] ps at $worst_name"
    }
}

finish
