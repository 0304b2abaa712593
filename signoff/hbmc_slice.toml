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
input_ns  = [0.0, 0.690]
output_ns = [0.0, 0.780]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# South edge, the PHY budget and one port buffer in the top's band
[[timing.port]]
name      = ["dfi_*"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan chain ends in functional mode, where they carry nothing, held to
# 100 ps outside
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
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
# Supply feed
# ----------------------------------------------------------------------

# The top reaches the slice's M6 supply straps from its own M7 straps,
# 5.4 um apart, so each supply is fed where those cross its M6 straps.
# The slice is judged with every second crossing (slice 0's, in the slice's
# coordinates), 10.8 um apart, which leaves it margin.
[power]
sources.VDD = [
  ["M6", 2.444, 1.437], ["M6", 2.444, 6.837], ["M6", 2.444, 12.237], ["M6", 2.444, 17.637],
  ["M6", 2.444, 23.037], ["M6", 2.444, 28.437], ["M6", 2.444, 33.837], ["M6", 2.444, 39.237],
  ["M6", 2.444, 44.637], ["M6", 2.444, 50.037], ["M6", 2.444, 55.437], ["M6", 2.444, 60.837],
  ["M6", 2.444, 66.237], ["M6", 2.444, 71.637], ["M6", 2.444, 77.037], ["M6", 2.444, 82.437],
  ["M6", 2.444, 87.837], ["M6", 2.444, 93.237], ["M6", 13.244, 1.437], ["M6", 13.244, 6.837],
  ["M6", 13.244, 12.237], ["M6", 13.244, 17.637], ["M6", 13.244, 23.037], ["M6", 13.244, 28.437],
  ["M6", 13.244, 33.837], ["M6", 13.244, 39.237], ["M6", 13.244, 44.637], ["M6", 13.244, 50.037],
  ["M6", 13.244, 55.437], ["M6", 13.244, 60.837], ["M6", 13.244, 66.237], ["M6", 13.244, 71.637],
  ["M6", 13.244, 77.037], ["M6", 13.244, 82.437], ["M6", 13.244, 87.837], ["M6", 13.244, 93.237],
  ["M6", 24.044, 1.437], ["M6", 24.044, 6.837], ["M6", 24.044, 12.237], ["M6", 24.044, 17.637],
  ["M6", 24.044, 23.037], ["M6", 24.044, 28.437], ["M6", 24.044, 33.837], ["M6", 24.044, 39.237],
  ["M6", 24.044, 44.637], ["M6", 24.044, 50.037], ["M6", 24.044, 55.437], ["M6", 24.044, 60.837],
  ["M6", 24.044, 66.237], ["M6", 24.044, 71.637], ["M6", 24.044, 77.037], ["M6", 24.044, 82.437],
  ["M6", 24.044, 87.837], ["M6", 24.044, 93.237], ["M6", 34.844, 1.437], ["M6", 34.844, 6.837],
  ["M6", 34.844, 12.237], ["M6", 34.844, 17.637], ["M6", 34.844, 23.037], ["M6", 34.844, 28.437],
  ["M6", 34.844, 33.837], ["M6", 34.844, 39.237], ["M6", 34.844, 44.637], ["M6", 34.844, 50.037],
  ["M6", 34.844, 55.437], ["M6", 34.844, 60.837], ["M6", 34.844, 66.237], ["M6", 34.844, 71.637],
  ["M6", 34.844, 77.037], ["M6", 34.844, 82.437], ["M6", 34.844, 87.837], ["M6", 34.844, 93.237],
  ["M6", 45.644, 1.437], ["M6", 45.644, 6.837], ["M6", 45.644, 12.237], ["M6", 45.644, 17.637],
  ["M6", 45.644, 23.037], ["M6", 45.644, 28.437], ["M6", 45.644, 33.837], ["M6", 45.644, 39.237],
  ["M6", 45.644, 44.637], ["M6", 45.644, 50.037], ["M6", 45.644, 55.437], ["M6", 45.644, 60.837],
  ["M6", 45.644, 66.237], ["M6", 45.644, 71.637], ["M6", 45.644, 77.037], ["M6", 45.644, 82.437],
  ["M6", 45.644, 87.837], ["M6", 45.644, 93.237], ["M6", 56.444, 1.437], ["M6", 56.444, 6.837],
  ["M6", 56.444, 12.237], ["M6", 56.444, 17.637], ["M6", 56.444, 23.037], ["M6", 56.444, 28.437],
  ["M6", 56.444, 33.837], ["M6", 56.444, 39.237], ["M6", 56.444, 44.637], ["M6", 56.444, 50.037],
  ["M6", 56.444, 55.437], ["M6", 56.444, 60.837], ["M6", 56.444, 66.237], ["M6", 56.444, 71.637],
  ["M6", 56.444, 77.037], ["M6", 56.444, 82.437], ["M6", 56.444, 87.837], ["M6", 56.444, 93.237],
  ["M6", 67.244, 1.437], ["M6", 67.244, 6.837], ["M6", 67.244, 12.237], ["M6", 67.244, 17.637],
  ["M6", 67.244, 23.037], ["M6", 67.244, 28.437], ["M6", 67.244, 33.837], ["M6", 67.244, 39.237],
  ["M6", 67.244, 44.637], ["M6", 67.244, 50.037], ["M6", 67.244, 55.437], ["M6", 67.244, 60.837],
  ["M6", 67.244, 66.237], ["M6", 67.244, 71.637], ["M6", 67.244, 77.037], ["M6", 67.244, 82.437],
  ["M6", 67.244, 87.837], ["M6", 67.244, 93.237], ["M6", 78.044, 1.437], ["M6", 78.044, 6.837],
  ["M6", 78.044, 12.237], ["M6", 78.044, 17.637], ["M6", 78.044, 23.037], ["M6", 78.044, 28.437],
  ["M6", 78.044, 33.837], ["M6", 78.044, 39.237], ["M6", 78.044, 44.637], ["M6", 78.044, 50.037],
  ["M6", 78.044, 55.437], ["M6", 78.044, 60.837], ["M6", 78.044, 66.237], ["M6", 78.044, 71.637],
  ["M6", 78.044, 77.037], ["M6", 78.044, 82.437], ["M6", 78.044, 87.837], ["M6", 78.044, 93.237],
  ["M6", 88.844, 1.437], ["M6", 88.844, 6.837], ["M6", 88.844, 12.237], ["M6", 88.844, 17.637],
  ["M6", 88.844, 23.037], ["M6", 88.844, 28.437], ["M6", 88.844, 33.837], ["M6", 88.844, 39.237],
  ["M6", 88.844, 44.637], ["M6", 88.844, 50.037], ["M6", 88.844, 55.437], ["M6", 88.844, 60.837],
  ["M6", 88.844, 66.237], ["M6", 88.844, 71.637], ["M6", 88.844, 77.037], ["M6", 88.844, 82.437],
  ["M6", 88.844, 87.837], ["M6", 88.844, 93.237], ["M6", 99.644, 1.437], ["M6", 99.644, 6.837],
  ["M6", 99.644, 12.237], ["M6", 99.644, 17.637], ["M6", 99.644, 23.037], ["M6", 99.644, 28.437],
  ["M6", 99.644, 33.837], ["M6", 99.644, 39.237], ["M6", 99.644, 44.637], ["M6", 99.644, 50.037],
  ["M6", 99.644, 55.437], ["M6", 99.644, 60.837], ["M6", 99.644, 66.237], ["M6", 99.644, 71.637],
  ["M6", 99.644, 77.037], ["M6", 99.644, 82.437], ["M6", 99.644, 87.837], ["M6", 99.644, 93.237],
  ["M6", 110.444, 1.437], ["M6", 110.444, 6.837], ["M6", 110.444, 12.237], ["M6", 110.444, 17.637],
  ["M6", 110.444, 23.037], ["M6", 110.444, 28.437], ["M6", 110.444, 33.837], ["M6", 110.444, 39.237],
  ["M6", 110.444, 44.637], ["M6", 110.444, 50.037], ["M6", 110.444, 55.437], ["M6", 110.444, 60.837],
  ["M6", 110.444, 66.237], ["M6", 110.444, 71.637], ["M6", 110.444, 77.037], ["M6", 110.444, 82.437],
  ["M6", 110.444, 87.837], ["M6", 110.444, 93.237],
]
sources.VSS = [
  ["M6", 1.676, 1.053], ["M6", 1.676, 6.453], ["M6", 1.676, 11.853], ["M6", 1.676, 17.253],
  ["M6", 1.676, 22.653], ["M6", 1.676, 28.053], ["M6", 1.676, 33.453], ["M6", 1.676, 38.853],
  ["M6", 1.676, 44.253], ["M6", 1.676, 49.653], ["M6", 1.676, 55.053], ["M6", 1.676, 60.453],
  ["M6", 1.676, 65.853], ["M6", 1.676, 71.253], ["M6", 1.676, 76.653], ["M6", 1.676, 82.053],
  ["M6", 1.676, 87.453], ["M6", 1.676, 92.853], ["M6", 12.476, 1.053], ["M6", 12.476, 6.453],
  ["M6", 12.476, 11.853], ["M6", 12.476, 17.253], ["M6", 12.476, 22.653], ["M6", 12.476, 28.053],
  ["M6", 12.476, 33.453], ["M6", 12.476, 38.853], ["M6", 12.476, 44.253], ["M6", 12.476, 49.653],
  ["M6", 12.476, 55.053], ["M6", 12.476, 60.453], ["M6", 12.476, 65.853], ["M6", 12.476, 71.253],
  ["M6", 12.476, 76.653], ["M6", 12.476, 82.053], ["M6", 12.476, 87.453], ["M6", 12.476, 92.853],
  ["M6", 23.276, 1.053], ["M6", 23.276, 6.453], ["M6", 23.276, 11.853], ["M6", 23.276, 17.253],
  ["M6", 23.276, 22.653], ["M6", 23.276, 28.053], ["M6", 23.276, 33.453], ["M6", 23.276, 38.853],
  ["M6", 23.276, 44.253], ["M6", 23.276, 49.653], ["M6", 23.276, 55.053], ["M6", 23.276, 60.453],
  ["M6", 23.276, 65.853], ["M6", 23.276, 71.253], ["M6", 23.276, 76.653], ["M6", 23.276, 82.053],
  ["M6", 23.276, 87.453], ["M6", 23.276, 92.853], ["M6", 34.076, 1.053], ["M6", 34.076, 6.453],
  ["M6", 34.076, 11.853], ["M6", 34.076, 17.253], ["M6", 34.076, 22.653], ["M6", 34.076, 28.053],
  ["M6", 34.076, 33.453], ["M6", 34.076, 38.853], ["M6", 34.076, 44.253], ["M6", 34.076, 49.653],
  ["M6", 34.076, 55.053], ["M6", 34.076, 60.453], ["M6", 34.076, 65.853], ["M6", 34.076, 71.253],
  ["M6", 34.076, 76.653], ["M6", 34.076, 82.053], ["M6", 34.076, 87.453], ["M6", 34.076, 92.853],
  ["M6", 44.876, 1.053], ["M6", 44.876, 6.453], ["M6", 44.876, 11.853], ["M6", 44.876, 17.253],
  ["M6", 44.876, 22.653], ["M6", 44.876, 28.053], ["M6", 44.876, 33.453], ["M6", 44.876, 38.853],
  ["M6", 44.876, 44.253], ["M6", 44.876, 49.653], ["M6", 44.876, 55.053], ["M6", 44.876, 60.453],
  ["M6", 44.876, 65.853], ["M6", 44.876, 71.253], ["M6", 44.876, 76.653], ["M6", 44.876, 82.053],
  ["M6", 44.876, 87.453], ["M6", 44.876, 92.853], ["M6", 55.676, 1.053], ["M6", 55.676, 6.453],
  ["M6", 55.676, 11.853], ["M6", 55.676, 17.253], ["M6", 55.676, 22.653], ["M6", 55.676, 28.053],
  ["M6", 55.676, 33.453], ["M6", 55.676, 38.853], ["M6", 55.676, 44.253], ["M6", 55.676, 49.653],
  ["M6", 55.676, 55.053], ["M6", 55.676, 60.453], ["M6", 55.676, 65.853], ["M6", 55.676, 71.253],
  ["M6", 55.676, 76.653], ["M6", 55.676, 82.053], ["M6", 55.676, 87.453], ["M6", 55.676, 92.853],
  ["M6", 66.476, 1.053], ["M6", 66.476, 6.453], ["M6", 66.476, 11.853], ["M6", 66.476, 17.253],
  ["M6", 66.476, 22.653], ["M6", 66.476, 28.053], ["M6", 66.476, 33.453], ["M6", 66.476, 38.853],
  ["M6", 66.476, 44.253], ["M6", 66.476, 49.653], ["M6", 66.476, 55.053], ["M6", 66.476, 60.453],
  ["M6", 66.476, 65.853], ["M6", 66.476, 71.253], ["M6", 66.476, 76.653], ["M6", 66.476, 82.053],
  ["M6", 66.476, 87.453], ["M6", 66.476, 92.853], ["M6", 77.276, 1.053], ["M6", 77.276, 6.453],
  ["M6", 77.276, 11.853], ["M6", 77.276, 17.253], ["M6", 77.276, 22.653], ["M6", 77.276, 28.053],
  ["M6", 77.276, 33.453], ["M6", 77.276, 38.853], ["M6", 77.276, 44.253], ["M6", 77.276, 49.653],
  ["M6", 77.276, 55.053], ["M6", 77.276, 60.453], ["M6", 77.276, 65.853], ["M6", 77.276, 71.253],
  ["M6", 77.276, 76.653], ["M6", 77.276, 82.053], ["M6", 77.276, 87.453], ["M6", 77.276, 92.853],
  ["M6", 88.076, 1.053], ["M6", 88.076, 6.453], ["M6", 88.076, 11.853], ["M6", 88.076, 17.253],
  ["M6", 88.076, 22.653], ["M6", 88.076, 28.053], ["M6", 88.076, 33.453], ["M6", 88.076, 38.853],
  ["M6", 88.076, 44.253], ["M6", 88.076, 49.653], ["M6", 88.076, 55.053], ["M6", 88.076, 60.453],
  ["M6", 88.076, 65.853], ["M6", 88.076, 71.253], ["M6", 88.076, 76.653], ["M6", 88.076, 82.053],
  ["M6", 88.076, 87.453], ["M6", 88.076, 92.853], ["M6", 98.876, 1.053], ["M6", 98.876, 6.453],
  ["M6", 98.876, 11.853], ["M6", 98.876, 17.253], ["M6", 98.876, 22.653], ["M6", 98.876, 28.053],
  ["M6", 98.876, 33.453], ["M6", 98.876, 38.853], ["M6", 98.876, 44.253], ["M6", 98.876, 49.653],
  ["M6", 98.876, 55.053], ["M6", 98.876, 60.453], ["M6", 98.876, 65.853], ["M6", 98.876, 71.253],
  ["M6", 98.876, 76.653], ["M6", 98.876, 82.053], ["M6", 98.876, 87.453], ["M6", 98.876, 92.853],
  ["M6", 109.676, 1.053], ["M6", 109.676, 6.453], ["M6", 109.676, 11.853], ["M6", 109.676, 17.253],
  ["M6", 109.676, 22.653], ["M6", 109.676, 28.053], ["M6", 109.676, 33.453], ["M6", 109.676, 38.853],
  ["M6", 109.676, 44.253], ["M6", 109.676, 49.653], ["M6", 109.676, 55.053], ["M6", 109.676, 60.453],
  ["M6", 109.676, 65.853], ["M6", 109.676, 71.253], ["M6", 109.676, 76.653], ["M6", 109.676, 82.053],
  ["M6", 109.676, 87.453], ["M6", 109.676, 92.853],
]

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
