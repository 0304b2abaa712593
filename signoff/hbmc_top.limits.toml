# ----------------------------------------------------------------------
# hbmc_top.limits.toml
# Specification limits of the assembled block
# ----------------------------------------------------------------------

kind           = "block"
kit            = "asap7"
cells          = 32000
related_clocks = [["clk", "aclk"]]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# North edge, traffic manager cell ports
[[timing.port]]
name      = ["tm_wr*", "tm_rd*"]
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# North edge, read request and recycle ports
[[timing.port]]
name      = ["tm_rreq*", "tm_rcy*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# South edge, PHY ports
[[timing.port]]
name      = ["dfi*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# West edge, AXI4-Lite on aclk
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# West edge, scan ports in shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_slice_cycles_per_cell"
max    = 10.0

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 77129
max    = 77131
