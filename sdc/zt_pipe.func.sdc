# ============================================================================
# zt_pipe.func.sdc  Functional-mode constraints of the depth pipe
# ============================================================================
# Units are the ASAP7 library's: ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The depth macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads, clock included
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every minimum below assumes pipe 3, which stands beside the hub: the hub
# register's fast clock-to-output and about 70 um of bus give 20 ps at least.

# North strip, up to 600 um of bus between the hub register and the far pipe
# (u_pipe0), with the AND-OR trees of the shared buses on the way back. The
# top takes 600 ps for it, and the pipe keeps 370 ps after the uncertainty.
set north_in  [get_ports {dist_valid* dist_quad* dec_credit rob_grant cmt_valid cmt_we cmt_data* pm_credit}]
set north_out [get_ports {dist_credit dec_valid dec_kind* dec_mask* rob_data* cmt_credit pm_valid pm_commit pm_qid* pm_mask*}]
set_input_delay  {*}$outside -max 600 $north_in
set_input_delay  {*}$outside -min 20  $north_in
set_output_delay {*}$outside -max 600 $north_out
set_output_delay {*}$outside -min 0   $north_out

# South strip, the same length of bus to the far pipe: the fill broadcast
# from the hub's L2 register and the shared write-back tree back to it.
set south_in  [get_ports {l2q_grant wb_credit fill_valid fill_data*}]
set south_out [get_ports {l2q_valid l2q_write l2q_tile* wb_valid wb_data* fill_credit}]
set_input_delay  {*}$outside -max 600 $south_in
set_input_delay  {*}$outside -min 20  $south_in
set_output_delay {*}$outside -max 600 $south_out
set_output_delay {*}$outside -min 0   $south_out

# Control and scan data, single wires that the top buffers over the full
# length of the outline.
set control_in  [get_ports {early_enable flush_req scan_in*}]
set control_out [get_ports {flush_ack scan_out*}]
set_input_delay  {*}$outside -max 600 $control_in
set_input_delay  {*}$outside -min 20  $control_in
set_output_delay {*}$outside -max 600 $control_out
set_output_delay {*}$outside -min 0   $control_out

# The hub's reset register drives rst_n to every pipe across the outline, and
# the pipe registers it once at its input.
set_input_delay  {*}$outside -max 400 [get_ports rst_n]
set_input_delay  {*}$outside -min 20  [get_ports rst_n]
