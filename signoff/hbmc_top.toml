# ----------------------------------------------------------------------
# hbmc_top.toml
# Sign-off configuration of the assembled block
# ----------------------------------------------------------------------

include = "signoff/hbmc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/hbmc_top/synth.v"
def   = "build/hbmc_top/6_final.def"
gds   = "build/hbmc_top/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hbmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hbmc_top.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's modes
# ----------------------------------------------------------------------

# Functional ports keep their functional budgets in shift
[[timing.port]]
name      = ["tm_wr*", "tm_rd*"]
modes     = ["shift"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["tm_rreq*", "tm_rcy*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["dfi*"]
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan chain ends, timed through the SI pins in functional mode too
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan enable carry no budget, only the driver
[[timing.port]]
name   = ["clk", "aclk", "rst_n", "aresetn", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "hbmc_slice"
lef  = "build/hbmc_slice/hbmc_slice.lef"
gds  = "build/hbmc_slice/6_final.gds"
lib  = { slow = "build/hbmc_slice/hbmc_slice_SS.lib", typical = "build/hbmc_slice/hbmc_slice_TT.lib", fast = "build/hbmc_slice/hbmc_slice_FF.lib" }

# ----------------------------------------------------------------------
# Resets and scan
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "in shift the aligning stages behind each synchronizer take their scan input, so the chain is broken on purpose"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"
