# ============================================================================
# zt_slice.func.sdc  Functional-mode constraints of the depth-test slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# The control clock is divided from clk outside the slice with aligned rising
# edges, so it is generated here to keep both clocks in one timed domain.
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The ROB macros ship a typical Liberty view only, so they take twice the
# cell derate to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Quads in
set_input_delay  {*}$core    -max 450  [get_ports {qin_valid* qin_quad*}]
set_input_delay  {*}$core    -min 0    [get_ports {qin_valid* qin_quad*}]
set_output_delay {*}$core    -max 450  [get_ports qin_ready]
set_output_delay {*}$core    -min 0    [get_ports qin_ready]

# Notices out
set_output_delay {*}$core    -max 500  [get_ports {ntc_valid ntc_data*}]
set_output_delay {*}$core    -min 0    [get_ports {ntc_valid ntc_data*}]
set_input_delay  {*}$core    -max 500  [get_ports ntc_ready]
set_input_delay  {*}$core    -min 0    [get_ports ntc_ready]

# Shader returns in
set_input_delay  {*}$core    -max 500  [get_ports {xdr_valid xdr_data*}]
set_input_delay  {*}$core    -min 0    [get_ports {xdr_valid xdr_data*}]
set_output_delay {*}$core    -max 500  [get_ports xdr_ready]
set_output_delay {*}$core    -min 0    [get_ports xdr_ready]

# Pass masks out
set_output_delay {*}$core    -max 400  [get_ports {cb_valid* cb_data*}]
set_output_delay {*}$core    -min 0    [get_ports {cb_valid* cb_data*}]
set_input_delay  {*}$core    -max 400  [get_ports cb_ready]
set_input_delay  {*}$core    -min 0    [get_ports cb_ready]

# L2 requests and responses
set_output_delay {*}$core    -max 400  [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_rsp_ready}]
set_output_delay {*}$core    -min 0    [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_rsp_ready}]
set_input_delay  {*}$core    -max 400  [get_ports {l2_req_ready l2_rsp_valid l2_rsp_data*}]
set_input_delay  {*}$core    -min 0    [get_ports {l2_req_ready l2_rsp_valid l2_rsp_data*}]

# Core reset. The chip distributes it to 24 slices, so it takes the budget of
# the core interfaces. It ends in registers beside its pin at the hub, which
# leave the rest of the cycle to the flight.
set_input_delay  {*}$core    -max 500  [get_ports rst_n]
set_input_delay  {*}$core    -min 0    [get_ports rst_n]

# Scan chains. The scan pins of each chain stand on the south edge beside the
# pipe or hub that holds it, so the register outside is taken to stand at the
# edge.
set_input_delay  {*}$core    -max 100  [get_ports scan_in*]
set_input_delay  {*}$core    -min 0    [get_ports scan_in*]
set_output_delay {*}$core    -max 100  [get_ports scan_out*]
set_output_delay {*}$core    -min 0    [get_ports scan_out*]

# Registers and control reset
set_input_delay  {*}$control -max 1000 [get_ports {ctl_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay  {*}$control -min 0    [get_ports {ctl_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_output_delay {*}$control -max 1000 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$control -min 0    [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
