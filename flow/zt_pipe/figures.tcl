# ============================================================================
# figures.tcl  Timing, clock and cell figures of a pipe stage
# ============================================================================

# write_figures FILE writes one figure a line. Slack is in ps at the corner
# named. Cells exclude macros, taps, end caps, fillers and decaps, and the
# SLVT share is of those cells.
proc write_figures {file} {
    set block [ord::get_db_block]
    set rows {}

    # Setup at the slow corner, hold at both
    lappend rows [list setup_wns_slow_ps [sta::worst_slack -max -corner slow]]
    lappend rows [list setup_tns_slow_ps [sta::total_negative_slack -max -corner slow]]
    foreach corner {slow fast} {
        lappend rows [list hold_wns_${corner}_ps [sta::worst_slack -min -corner $corner]]
        lappend rows [list hold_tns_${corner}_ps [sta::total_negative_slack -min -corner $corner]]
    }

    # Register clock arrivals, midway between early and late, macros left out
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set times {}
        dict for {pin time} $pins {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
            lappend times $time
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend rows [list clock_insertion_${corner}_ps $mean]
        if {$corner eq "slow"} {
            lappend rows [list clock_registers [llength $times]]
        }

        # The tree alone, from the cells at the clk pin on. Their arrival
        # holds the driving cell of the SDC, which the top's tree replaces.
        set starts {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] {
            if {[get_property $pin direction] ne "input"} continue
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set head "(clk ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                error "figures: no clk arrival at [get_full_name $pin]"
            }
            lappend starts [expr {($early + $late) / 2}]
        }
        if {![llength $starts]} {
            error "figures: the clk pin drives no cell"
        }
        set start [expr {[tcl::mathop::+ {*}$starts] / [llength $starts]}]
        lappend rows [list clock_tree_${corner}_ps [expr {$mean - $start}]]
        lappend rows [list clock_spread_${corner}_ps [expr {$high - $low}]]
        lappend rows [list clock_off_mean_${corner}_ps [expr {max($high - $mean, $mean - $low)}]]
    }

    # Cells
    set cells 0
    set slvt 0
    set buffers 0
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            set fixed_area [expr {$fixed_area + $area}]
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
        if {[string match BUF* $name]} {
            incr buffers
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    lappend rows [list cells $cells]
    lappend rows [list buffers $buffers]
    lappend rows [list cell_area_um2 $cell_area]
    lappend rows [list utilization_pct [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
    lappend rows [list slvt_pct [expr {100.0 * $slvt / $cells}]]

    set out [open $file w]
    foreach row $rows {
        lassign $row name value
        if {[string is integer -strict $value]} {
            puts $out [format "%-28s %12d" $name $value]
        } else {
            puts $out [format "%-28s %12.2f" $name $value]
        }
    }
    close $out
}
