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

# North edge (xb_) and the registered reset. Every slice port meets a flop
# right inside, and the top drives each input from a flop placed above the
# slice and registers each output there too. Of the 1141 ps left after
# setup uncertainty, the top side gets 700 ps (60% of the period) because
# its flops sit up to 40 um from the pin and its trunk adds skew against the
# slice tree. The 441 ps left inside cover a pin buffer and the wire to the
# port flop, or the flop's clock-to-output and the wire back to the pin.
# The top places the same structure above each of the four slices, so one
# set of budgets holds for every placement.
set xb_inputs  [get_ports {rst_n xb_req_* xb_wr_valid xb_wr_data* xb_rd_free* xb_cfg*}]
set xb_outputs [get_ports {xb_bank_free* xb_wbuf_free xb_rob_free xb_rd_valid xb_rd_slot xb_rd_data*}]
set_input_delay  {*}$clk_mean -max 700 $xb_inputs
set_input_delay  {*}$clk_mean -min 0   $xb_inputs
set_output_delay {*}$clk_mean -max 700 $xb_outputs
set_output_delay {*}$clk_mean -min 0   $xb_outputs

# South edge (dfi_). Each pin meets the top's dfiN_ port through one buffer
# in the south band, so the PHY budget of 420 ps grows by 50 ps for that
# buffer and its wire.
set dfi_inputs  [get_ports {dfi_rddata_valid dfi_rddata*}]
set dfi_outputs [get_ports {dfi_row_* dfi_col_* dfi_wrdata_en dfi_wrdata*}]
set_input_delay  {*}$clk_mean -max 470 $dfi_inputs
set_input_delay  {*}$clk_mean -min 0   $dfi_inputs
set_output_delay {*}$clk_mean -max 470 $dfi_outputs
set_output_delay {*}$clk_mean -min 0   $dfi_outputs

# Scan data in functional mode. The SI pins are still timed, so the chain
# ends get the north-edge budget.
set_input_delay  {*}$clk_mean -max 700 [get_ports scan_in*]
set_input_delay  {*}$clk_mean -min 0   [get_ports scan_in*]
set_output_delay {*}$clk_mean -max 700 [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0   [get_ports scan_out*]
