# ============================================================================
# final.tcl  Extraction, timing at both corners and final DEF
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] figures.tcl]

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

# The DEF is written ahead of extraction, which drops the router's patches.
write_def $::env(FINAL_DEF)

# Hand-off netlist. Taps, end caps, fillers and decaps have no function and
# stay out of it.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_from_def $::env(FINAL_DEF) $::env(FINAL_SPEF) $reports/final_extract.log

foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

# The reference pins of the port budgets are taken again from the extracted
# tree. Loads set after a SPEF are timed wrongly until it is read once more.
read_constraints $::env(PIPE_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 10 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/final_setup_paths.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 10 \
        -format full_clock_expanded                              > $reports/final_hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -setup                                         > $reports/final_skew.rpt
report_clock_skew -hold                                          >> $reports/final_skew.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
write_figures $reports/final_figures.rpt

# Signal wire length, supply nets left out
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wire_length [$wire getLength]
    }
}

set drc_markers 0
set drc_report [open $reports/route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
        incr drc_markers
    }
}
close $drc_report

set out [open $reports/final_figures.rpt a]
puts $out [format "%-28s %12.1f" wire_length_um [ord::dbu_to_microns $wire_length]]
puts $out [format "%-28s %12d" router_drc_markers $drc_markers]
close $out
