# ============================================================================
# report.tcl  Placed DEF, slow-corner timing and cell figures
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

write_def $::env(PLACED_DEF)

# ----------------------------------------------------------------------------
# Timing at SS with the 5% derates of the constraints
# ----------------------------------------------------------------------------
estimate_parasitics -placement

check_setup -verbose                                            > $reports/check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded                                 > $reports/setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/setup_ends.rpt
report_tns                                                      > $reports/timing_summary.rpt
report_wns                                                      >> $reports/timing_summary.rpt
report_worst_slack -max                                         >> $reports/timing_summary.rpt
report_design_area                                              > $reports/area.rpt

# The flow stops on a gap in the constraints, such as an unconstrained endpoint.
if {[file size $reports/check_setup.rpt] > 0} {
    error "report: check_setup found gaps, see $reports/check_setup.rpt"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "report: [llength $open_supplies] supply pins are open: [lrange $open_supplies 0 9]"
}

# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------
# Cells exclude macros, taps and end caps. The SLVT share is of those cells.
set cells 0
set flops 0
set slvt  0
set taps  0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match SDFH* $name] || [string match DFF* $name]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

set figures [open $reports/figures.rpt w]
puts $figures [format "%-24s %12.2f" core_area_um2 $core_area]
puts $figures [format "%-24s %12.2f" cell_area_um2 $cell_area]
puts $figures [format "%-24s %12.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [format "%-24s %12d" cells $cells]
puts $figures [format "%-24s %12d" flops $flops]
puts $figures [format "%-24s %12d" taps_and_end_caps $taps]
puts $figures [format "%-24s %12.2f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $figures [format "%-24s %12.1f" worst_setup_slack_ps [worst_slack -max]]
puts $figures [format "%-24s %12.1f" total_negative_slack_ps [total_negative_slack -max]]
close $figures
