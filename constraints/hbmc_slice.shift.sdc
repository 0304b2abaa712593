# ============================================================================
# hbmc_slice.shift.sdc
# Scan-shift constraints of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# The tester drives the clock pin at 100 MHz during shift.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_en is high for the whole shift, which selects SI at every scan flop
# and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]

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
# Delays count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# Scan chain ends, half the shift period on each side
set_input_delay  {*}$clk_mean -max 5000 [get_ports scan_in*]
set_input_delay  {*}$clk_mean -min 0    [get_ports scan_in*]
set_output_delay {*}$clk_mean -max 5000 [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0    [get_ports scan_out*]

# Functional ports keep their functional budgets in picoseconds, which the
# shift period meets with room to spare.
set xb_inputs  [get_ports {rst_n xb_req_* xb_wr_valid xb_wr_data* xb_rd_credit xb_cfg*}]
set xb_outputs [get_ports {xb_bank_free* xb_wbuf_free xb_rob_free xb_rd_valid xb_rd_data* xb_rd_odd xb_rd_tag* xb_rd_due xb_rd_complete}]
set_input_delay  {*}$clk_mean -max 690 $xb_inputs
set_input_delay  {*}$clk_mean -min 0   $xb_inputs
set_output_delay {*}$clk_mean -max 780 $xb_outputs
set_output_delay {*}$clk_mean -min 0   $xb_outputs

set dfi_inputs  [get_ports {dfi_rddata_valid dfi_rddata*}]
set dfi_outputs [get_ports {dfi_row_* dfi_col_* dfi_wrdata_en dfi_wrdata*}]
set_input_delay  {*}$clk_mean -max 550 $dfi_inputs
set_input_delay  {*}$clk_mean -min 0   $dfi_inputs
set_output_delay {*}$clk_mean -max 660 $dfi_outputs
set_output_delay {*}$clk_mean -min 0   $dfi_outputs
