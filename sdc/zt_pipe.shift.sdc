# ============================================================================
# zt_pipe.shift.sdc  Scan-shift constraints of the depth pipe
# ============================================================================
# Units are the ASAP7 library's: ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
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
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains enter and leave at the south edge of the slice, under the pipe's
# own scan pins. Half the shift period is left to the top.
set_input_delay  {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 20   [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# Functional ports carry no test data while shifting. They keep the share of
# the period that the long buses have in the functional mode.
set functional_in  [get_ports {rst_n dist_valid* dist_quad* dec_credit rob_grant cmt_valid cmt_we cmt_data* pm_credit
                               l2q_grant wb_credit fill_valid fill_data* early_enable flush_req}]
set functional_out [get_ports {dist_credit dec_valid dec_kind* dec_mask* rob_data* cmt_credit pm_valid pm_commit pm_qid* pm_mask*
                               l2q_valid l2q_write l2q_tile* wb_valid wb_data* fill_credit flush_ack}]
set_input_delay  {*}$outside -max 6000 $functional_in
set_input_delay  {*}$outside -min 20   $functional_in
set_output_delay {*}$outside -max 6000 $functional_out
set_output_delay {*}$outside -min 0    $functional_out
