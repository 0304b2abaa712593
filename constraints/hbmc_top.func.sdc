# ============================================================================
# hbmc_top.func.sdc
# Functional-mode constraints of the assembled block
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# aclk is clk divided by two outside the block, with rising edges aligned,
# so the two are timed together.
create_clock -name clk  -period 1176 [get_ports clk]
create_clock -name aclk -period 2352 -waveform {0 1176} [get_ports aclk]
set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk aclk}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_en is low in functional mode, which selects D at every scan flop and
# lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the block's registers.
source /opt/signoff/sdc.tcl
set clk_mean  [at_mean_arrival clk]
set aclk_mean [at_mean_arrival aclk]

# North edge, traffic manager cell ports
set cell_inputs  [get_ports {tm_wr0_valid tm_wr1_valid tm_wr*_data* tm_wr*_sop tm_rd*_ready}]
set cell_outputs [get_ports {tm_wr*_ready tm_wr*_ptr_valid tm_wr*_ptr[*] tm_rd*_valid tm_rd*_data* tm_rd*_last tm_rd*_ptr[*]}]
set_input_delay  {*}$clk_mean -max 640 $cell_inputs
set_input_delay  {*}$clk_mean -min 0   $cell_inputs
set_output_delay {*}$clk_mean -max 640 $cell_outputs
set_output_delay {*}$clk_mean -min 0   $cell_outputs

# North edge, read request and recycle ports
set pointer_inputs  [get_ports {tm_rreq_valid tm_rreq_ptr* tm_rcy_valid tm_rcy_ptr*}]
set pointer_outputs [get_ports {tm_rreq_ready tm_rcy_ready}]
set_input_delay  {*}$clk_mean -max 530 $pointer_inputs
set_input_delay  {*}$clk_mean -min 0   $pointer_inputs
set_output_delay {*}$clk_mean -max 530 $pointer_outputs
set_output_delay {*}$clk_mean -min 0   $pointer_outputs

# South edge, PHY ports of the four pseudo-channels
set dfi_inputs  [get_ports {dfi*_rddata_valid dfi*_rddata[*]}]
set dfi_outputs [get_ports {dfi*_row_* dfi*_col_* dfi*_wrdata_en dfi*_wrdata[*]}]
set_input_delay  {*}$clk_mean -max 420 $dfi_inputs
set_input_delay  {*}$clk_mean -min 0   $dfi_inputs
set_output_delay {*}$clk_mean -max 420 $dfi_outputs
set_output_delay {*}$clk_mean -min 0   $dfi_outputs

# West edge, AXI4-Lite on aclk
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$aclk_mean -max 1180 $axi_inputs
set_input_delay  {*}$aclk_mean -min 0    $axi_inputs
set_output_delay {*}$aclk_mean -max 1180 $axi_outputs
set_output_delay {*}$aclk_mean -min 0    $axi_outputs

# West edge, scan data in functional mode. With scan_en at 0 no SI pin is
# selected, and nothing outside samples a scan output, so the chain ends
# need no time of the chip. They are held to 100 ps, the chip's wire to a
# neighbouring block, only so that no path from or to them is left
# unbounded. Chain 0 runs on aclk and the others on clk.
set_input_delay  {*}$aclk_mean -max 100 [get_ports {scan_in[0]}]
set_input_delay  {*}$aclk_mean -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$aclk_mean -max 100 [get_ports {scan_out[0]}]
set_output_delay {*}$aclk_mean -min 0 [get_ports {scan_out[0]}]
set clk_scan_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set clk_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay  {*}$clk_mean -max 100 $clk_scan_inputs
set_input_delay  {*}$clk_mean -min 0 $clk_scan_inputs
set_output_delay {*}$clk_mean -max 100 $clk_scan_outputs
set_output_delay {*}$clk_mean -min 0 $clk_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and aresetn reach only the asynchronous clears of the first two
# synchronizer stages. Their assertion is not timed to any clock, so the
# path is bounded to one core period and kept out of hold analysis.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
