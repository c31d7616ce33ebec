# ============================================================================
# extract.tcl  Parasitics of a routed DEF, as sign-off extracts them
# ============================================================================

source $::env(KIT_TCL)

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
read_lef $kit(tech_lef)
foreach tag $::env(EXTRACT_VT) {
    read_lef $kit(cell_lef,$tag)
}
foreach name $kit(macros) {
    read_lef $kit(macro_lef,$name)
}
foreach lef $::env(EXTRACT_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The extraction rules and the technology LEF give the cut layers no
# resistance, so each takes the platform's value (kOhm a cut).
set file [open $kit(set_rc)]
set text [read $file]
close $file
set pattern {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)}
set cuts 0
foreach {line layer kohms} [regexp -all -inline -line $pattern $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    error "extract: no via resistance in $kit(set_rc)"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(EXTRACT_SPEF)
