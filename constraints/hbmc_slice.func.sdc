# ============================================================================
# hbmc_slice.func.sdc
# Functional-mode constraints of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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
# Delays count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# The budgets are derived from the routed top (own-budget-derivation): the
# top side of each group, as the worst of the four slices at SS and FF,
# plus 30 ps, rounded to 10 ps. A negative -min budget means that the top
# launches or captures that far before the slice's mean clock arrival. The
# top places the same structure above each slice, so one set holds for
# every placement. Every slice port meets a flop right inside.

# North edge (xb_) and the registered reset. The far slices' inputs come
# from the credit unit and the register shadow at the strip's west end.
set xb_inputs  [get_ports {rst_n xb_req_* xb_wr_valid xb_wr_data* xb_rd_credit xb_cfg*}]
set xb_outputs [get_ports {xb_bank_free* xb_wbuf_free xb_rob_free xb_rd_valid xb_rd_data* xb_rd_odd xb_rd_tag* xb_rd_due xb_rd_complete}]
set_input_delay  {*}$clk_mean -max 690 $xb_inputs
set_input_delay  {*}$clk_mean -min -30 $xb_inputs
set_output_delay {*}$clk_mean -max 780 $xb_outputs
set_output_delay {*}$clk_mean -min -50 $xb_outputs

# South edge (dfi_). Each pin meets the top's dfiN_ port through one buffer
# in the south band, after the PHY's 420 ps. The outputs leave from the
# slice's port registers, which the clock tree places late.
set dfi_inputs  [get_ports {dfi_rddata_valid dfi_rddata*}]
set dfi_outputs [get_ports {dfi_row_* dfi_col_* dfi_wrdata_en dfi_wrdata*}]
set_input_delay  {*}$clk_mean -max 550 $dfi_inputs
set_input_delay  {*}$clk_mean -min -60 $dfi_inputs
set_output_delay {*}$clk_mean -max 660 $dfi_outputs
set_output_delay {*}$clk_mean -min -20 $dfi_outputs

# Scan data in functional mode. With scan_en at 0 no SI pin is selected,
# and nothing samples a scan output, so the chain ends need no time of the
# top. They are held to 100 ps, only so that no path from or to them is left
# unbounded.
set_input_delay  {*}$clk_mean -max 100 [get_ports scan_in*]
set_input_delay  {*}$clk_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_mean -max 100 [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out*]
