# ----------------------------------------------------------------------
# hbmc_slice.toml
# Sign-off configuration of the slice partition
# ----------------------------------------------------------------------

include = "signoff/hbmc_slice.limits.toml"
design  = "designs/hbmc_slice.json"

[files]
synth = "build/hbmc_slice/synth.v"
def   = "build/hbmc_slice/6_final.def"
gds   = "build/hbmc_slice/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hbmc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hbmc_slice.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets, one set for all four placements in the top
# ----------------------------------------------------------------------

# North edge and the registered reset, against flops above the slice. The
# shift mode keeps the same budgets.
[[timing.port]]
name      = ["xb_*", "rst_n"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# South edge, the PHY budget and one port buffer in the top's band
[[timing.port]]
name      = ["dfi_*"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan chain ends, timed through the SI pins in functional mode too
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clock and scan enable carry no budget, only the driver
[[timing.port]]
name   = ["clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------
# Macros and scan
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"
