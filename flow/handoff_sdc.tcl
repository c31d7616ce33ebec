# ============================================================================
# handoff_sdc.tcl  Stand-alone constraints of one mode and corner
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set source_sdc $::env(MODE_SDC)
set target_sdc $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# One corner's views and the routed level
# ----------------------------------------------------------------------------
foreach tag $::env(VIEW_VT) {
    foreach library $kit(libs,$corner,$tag) {
        read_liberty $library
    }
}
foreach name $kit(macros) {
    read_liberty $kit(macro_lib,$name)
}
if {[info exists ::env(VIEW_BLOCK_LIB)]} {
    read_liberty $::env(VIEW_BLOCK_LIB)
}
read_db $::env(STAGE_IN)

# ----------------------------------------------------------------------------
# The level's own constraints on the extracted trees
# ----------------------------------------------------------------------------
# Loads set after a SPEF are timed wrongly until it is read once more.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Insertion delay of each budget clock
# ----------------------------------------------------------------------------
# Sign-off's timer counts a maximum from the late clock arrival at the
# reference register and a minimum from its early one, for inputs and
# outputs alike. The register that at_mean_arrival picks differs between
# timers, and its early and late arrivals stood up to 4 ps off their means,
# so the means over all the clock's registers are taken, blocks and
# memories left out.
set file [open $source_sdc]
set lines [split [read $file] "\n"]
close $file

set block [ord::get_db_block]
set assignment {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set insertion [dict create]
foreach line $lines {
    if {![regexp $assignment $line -> variable clock]} continue
    set count 0
    set early_sum 0.0
    set late_sum 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
        set early_sum [expr {$early_sum + $early}]
        set late_sum [expr {$late_sum + $late}]
        incr count
    }
    if {$count == 0} {
        error "handoff_sdc: no register arrivals of $clock, is the tree built?"
    }
    set early [expr {$early_sum / $count}]
    set late  [expr {$late_sum / $count}]
    dict set insertion $variable [list $clock $count $early $late]
    puts [format "handoff_sdc: %s over %d registers, early %.2f ps, late %.2f ps" $clock $count $early $late]
}
if {![dict size $insertion]} {
    error "handoff_sdc: $source_sdc sets no budget against at_mean_arrival"
}

# ----------------------------------------------------------------------------
# Constraints with plain numbers
# ----------------------------------------------------------------------------
set source_name [file tail $source_sdc]
set target_name [file tail $target_sdc]
set delay {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$}
set output {}
set banner_done 0
foreach line $lines {
    if {!$banner_done && [string first $source_name $line] >= 0} {
        set line [string map [list $source_name $target_name] $line]
        set banner_done 1
    }

    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        lappend output "# Resolved from $source_name on the routed layout at $corner. Each budget"
        lappend output "# counts from the clock edge at its port plus the clock's mean insertion"
        lappend output "# delay to its registers, late for -max and early for -min. Clocks are"
        lappend output "# propagated, so read the final netlist with its SPEF."
        dict for {variable entry} $insertion {
            lassign $entry clock count early late
            lappend output [format "#   %-8s early %8.2f ps  late %8.2f ps  over %d registers" $clock $early $late $count]
        }
        lappend output "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp $assignment $line]} continue

    if {[regexp $delay $line -> indent command variable side value rest]} {
        if {![dict exists $insertion $variable]} {
            error "handoff_sdc: \$$variable is no at_mean_arrival result: $line"
        }
        lassign [dict get $insertion $variable] clock count early late
        set offset [expr {$side eq "max" ? $late : $early}]
        if {$command eq "set_output_delay"} {
            set offset [expr {-$offset}]
        }
        set line [format "%s%-16s -clock %-7s -%s %8.2f %s" $indent $command $clock $side [expr {$value + $offset}] $rest]
    }

    set command_line [expr {![regexp {^\s*#} $line]}]
    if {$command_line && [regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|/opt/|^\s*source\M} $line]} {
        error "handoff_sdc: line left unresolved: $line"
    }
    lappend output $line
}

set file [open $target_sdc w]
puts -nonewline $file [join $output "\n"]
close $file
