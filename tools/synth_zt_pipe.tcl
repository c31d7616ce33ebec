# ============================================================================
# synth_zt_pipe.tcl  gatesyn script for the depth pipe partition
# ============================================================================

# ----------------------------------------------------------------------------
# Run settings from make
# ----------------------------------------------------------------------------
set out_dir  $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)
set vt_tags  $::env(SYNTH_VT)
source $::env(KIT_TCL)

set_thread_count $::env(THREADS)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
# The first file sets the time unit (ps), so the macros' views in ns come last.
foreach tag $vt_tags {
    read_liberty $kit(libs,SS,$tag)
}
foreach name $kit(macros) {
    read_liberty $kit(macro_lib,$name)
}
read_lef -tech $kit(tech_lef)
foreach tag $vt_tags {
    read_lef -library $kit(cell_lef,$tag)
}

# ----------------------------------------------------------------------------
# Cells barred from mapping
# ----------------------------------------------------------------------------
# Flops map only to DFFHQNx1..x3, whose scan twins SDFHx1..x3 the layout swaps
# in after the floorplan. Scan flops, clock gates and latches come only from
# instances in the RTL. The last two patterns are the platform's own bars.
set_dont_use {
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    SDF*
    ICG*
    DHL*
    DLL*
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Register and polarity rules, before the design is linked
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top zt_pipe {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, not from the
# clock port, so the registers see the clock edge without a tree delay.
set_clock_latency 0 [get_clocks clk]

# Clock gates that are always enabled would otherwise be removed.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# High effort, because the final test's merge path came out about 120 ps late
# at placement from a medium build.
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/zt_pipe.v
write_register_record $out_dir/zt_pipe.registers.tsv
report_results                     > $out_dir/zt_pipe.results.rpt
report_cell_usage -flat            > $out_dir/zt_pipe.cells.rpt
report_checks -path_count 20       > $out_dir/zt_pipe.paths.rpt
report_memories                    > $out_dir/zt_pipe.memories.rpt
