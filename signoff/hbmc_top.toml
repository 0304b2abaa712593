# ----------------------------------------------------------------------
# hbmc_top.toml
# Sign-off configuration of the assembled block
# ----------------------------------------------------------------------

include  = "signoff/hbmc_top.limits.toml"
design   = "design.json"
# The constraint audit times the 3,430 ports one at a time on one thread,
# and ran past two hours on a slower machine.
patience = 4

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

# Scan chain ends in functional mode, where they carry nothing, held to
# 100 ps outside
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan enable carry no budget, only the driver
[[timing.port]]
name   = ["clk", "aclk", "rst_n", "aresetn", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------------

# Bumps on a 43.2 um grid for each supply, the ground bumps half a pitch
# off in both directions, each fed along the 8 um of its M9 strap that its
# pad covers.
# Bump feed points, written by scripts/bump_sources.py
[power]
sources.VDD = [
  ["M9", 13.608, 11.120], ["M9", 13.608, 13.120], ["M9", 13.608, 15.120], ["M9", 13.608, 17.120],
  ["M9", 13.608, 19.120], ["M9", 13.608, 54.320], ["M9", 13.608, 56.320], ["M9", 13.608, 58.320],
  ["M9", 13.608, 60.320], ["M9", 13.608, 62.320], ["M9", 13.608, 97.520], ["M9", 13.608, 99.520],
  ["M9", 13.608, 101.520], ["M9", 13.608, 103.520], ["M9", 13.608, 105.520], ["M9", 13.608, 140.720],
  ["M9", 13.608, 142.720], ["M9", 13.608, 144.720], ["M9", 13.608, 146.720], ["M9", 13.608, 148.720],
  ["M9", 56.808, 11.120], ["M9", 56.808, 13.120], ["M9", 56.808, 15.120], ["M9", 56.808, 17.120],
  ["M9", 56.808, 19.120], ["M9", 56.808, 54.320], ["M9", 56.808, 56.320], ["M9", 56.808, 58.320],
  ["M9", 56.808, 60.320], ["M9", 56.808, 62.320], ["M9", 56.808, 97.520], ["M9", 56.808, 99.520],
  ["M9", 56.808, 101.520], ["M9", 56.808, 103.520], ["M9", 56.808, 105.520], ["M9", 56.808, 140.720],
  ["M9", 56.808, 142.720], ["M9", 56.808, 144.720], ["M9", 56.808, 146.720], ["M9", 56.808, 148.720],
  ["M9", 100.008, 11.120], ["M9", 100.008, 13.120], ["M9", 100.008, 15.120], ["M9", 100.008, 17.120],
  ["M9", 100.008, 19.120], ["M9", 100.008, 54.320], ["M9", 100.008, 56.320], ["M9", 100.008, 58.320],
  ["M9", 100.008, 60.320], ["M9", 100.008, 62.320], ["M9", 100.008, 97.520], ["M9", 100.008, 99.520],
  ["M9", 100.008, 101.520], ["M9", 100.008, 103.520], ["M9", 100.008, 105.520], ["M9", 100.008, 140.720],
  ["M9", 100.008, 142.720], ["M9", 100.008, 144.720], ["M9", 100.008, 146.720], ["M9", 100.008, 148.720],
  ["M9", 143.208, 11.120], ["M9", 143.208, 13.120], ["M9", 143.208, 15.120], ["M9", 143.208, 17.120],
  ["M9", 143.208, 19.120], ["M9", 143.208, 54.320], ["M9", 143.208, 56.320], ["M9", 143.208, 58.320],
  ["M9", 143.208, 60.320], ["M9", 143.208, 62.320], ["M9", 143.208, 97.520], ["M9", 143.208, 99.520],
  ["M9", 143.208, 101.520], ["M9", 143.208, 103.520], ["M9", 143.208, 105.520], ["M9", 143.208, 140.720],
  ["M9", 143.208, 142.720], ["M9", 143.208, 144.720], ["M9", 143.208, 146.720], ["M9", 143.208, 148.720],
  ["M9", 186.408, 11.120], ["M9", 186.408, 13.120], ["M9", 186.408, 15.120], ["M9", 186.408, 17.120],
  ["M9", 186.408, 19.120], ["M9", 186.408, 54.320], ["M9", 186.408, 56.320], ["M9", 186.408, 58.320],
  ["M9", 186.408, 60.320], ["M9", 186.408, 62.320], ["M9", 186.408, 97.520], ["M9", 186.408, 99.520],
  ["M9", 186.408, 101.520], ["M9", 186.408, 103.520], ["M9", 186.408, 105.520], ["M9", 186.408, 140.720],
  ["M9", 186.408, 142.720], ["M9", 186.408, 144.720], ["M9", 186.408, 146.720], ["M9", 186.408, 148.720],
  ["M9", 229.608, 11.120], ["M9", 229.608, 13.120], ["M9", 229.608, 15.120], ["M9", 229.608, 17.120],
  ["M9", 229.608, 19.120], ["M9", 229.608, 54.320], ["M9", 229.608, 56.320], ["M9", 229.608, 58.320],
  ["M9", 229.608, 60.320], ["M9", 229.608, 62.320], ["M9", 229.608, 97.520], ["M9", 229.608, 99.520],
  ["M9", 229.608, 101.520], ["M9", 229.608, 103.520], ["M9", 229.608, 105.520], ["M9", 229.608, 140.720],
  ["M9", 229.608, 142.720], ["M9", 229.608, 144.720], ["M9", 229.608, 146.720], ["M9", 229.608, 148.720],
  ["M9", 272.808, 11.120], ["M9", 272.808, 13.120], ["M9", 272.808, 15.120], ["M9", 272.808, 17.120],
  ["M9", 272.808, 19.120], ["M9", 272.808, 54.320], ["M9", 272.808, 56.320], ["M9", 272.808, 58.320],
  ["M9", 272.808, 60.320], ["M9", 272.808, 62.320], ["M9", 272.808, 97.520], ["M9", 272.808, 99.520],
  ["M9", 272.808, 101.520], ["M9", 272.808, 103.520], ["M9", 272.808, 105.520], ["M9", 272.808, 140.720],
  ["M9", 272.808, 142.720], ["M9", 272.808, 144.720], ["M9", 272.808, 146.720], ["M9", 272.808, 148.720],
  ["M9", 316.008, 11.120], ["M9", 316.008, 13.120], ["M9", 316.008, 15.120], ["M9", 316.008, 17.120],
  ["M9", 316.008, 19.120], ["M9", 316.008, 54.320], ["M9", 316.008, 56.320], ["M9", 316.008, 58.320],
  ["M9", 316.008, 60.320], ["M9", 316.008, 62.320], ["M9", 316.008, 97.520], ["M9", 316.008, 99.520],
  ["M9", 316.008, 101.520], ["M9", 316.008, 103.520], ["M9", 316.008, 105.520], ["M9", 316.008, 140.720],
  ["M9", 316.008, 142.720], ["M9", 316.008, 144.720], ["M9", 316.008, 146.720], ["M9", 316.008, 148.720],
  ["M9", 359.208, 11.120], ["M9", 359.208, 13.120], ["M9", 359.208, 15.120], ["M9", 359.208, 17.120],
  ["M9", 359.208, 19.120], ["M9", 359.208, 54.320], ["M9", 359.208, 56.320], ["M9", 359.208, 58.320],
  ["M9", 359.208, 60.320], ["M9", 359.208, 62.320], ["M9", 359.208, 97.520], ["M9", 359.208, 99.520],
  ["M9", 359.208, 101.520], ["M9", 359.208, 103.520], ["M9", 359.208, 105.520], ["M9", 359.208, 140.720],
  ["M9", 359.208, 142.720], ["M9", 359.208, 144.720], ["M9", 359.208, 146.720], ["M9", 359.208, 148.720],
  ["M9", 402.408, 11.120], ["M9", 402.408, 13.120], ["M9", 402.408, 15.120], ["M9", 402.408, 17.120],
  ["M9", 402.408, 19.120], ["M9", 402.408, 54.320], ["M9", 402.408, 56.320], ["M9", 402.408, 58.320],
  ["M9", 402.408, 60.320], ["M9", 402.408, 62.320], ["M9", 402.408, 97.520], ["M9", 402.408, 99.520],
  ["M9", 402.408, 101.520], ["M9", 402.408, 103.520], ["M9", 402.408, 105.520], ["M9", 402.408, 140.720],
  ["M9", 402.408, 142.720], ["M9", 402.408, 144.720], ["M9", 402.408, 146.720], ["M9", 402.408, 148.720],
  ["M9", 445.608, 11.120], ["M9", 445.608, 13.120], ["M9", 445.608, 15.120], ["M9", 445.608, 17.120],
  ["M9", 445.608, 19.120], ["M9", 445.608, 54.320], ["M9", 445.608, 56.320], ["M9", 445.608, 58.320],
  ["M9", 445.608, 60.320], ["M9", 445.608, 62.320], ["M9", 445.608, 97.520], ["M9", 445.608, 99.520],
  ["M9", 445.608, 101.520], ["M9", 445.608, 103.520], ["M9", 445.608, 105.520], ["M9", 445.608, 140.720],
  ["M9", 445.608, 142.720], ["M9", 445.608, 144.720], ["M9", 445.608, 146.720], ["M9", 445.608, 148.720],
]
sources.VSS = [
  ["M9", 35.208, 32.720], ["M9", 35.208, 34.720], ["M9", 35.208, 36.720], ["M9", 35.208, 38.720],
  ["M9", 35.208, 40.720], ["M9", 35.208, 75.920], ["M9", 35.208, 77.920], ["M9", 35.208, 79.920],
  ["M9", 35.208, 81.920], ["M9", 35.208, 83.920], ["M9", 35.208, 119.120], ["M9", 35.208, 121.120],
  ["M9", 35.208, 123.120], ["M9", 35.208, 125.120], ["M9", 35.208, 127.120], ["M9", 78.408, 32.720],
  ["M9", 78.408, 34.720], ["M9", 78.408, 36.720], ["M9", 78.408, 38.720], ["M9", 78.408, 40.720],
  ["M9", 78.408, 75.920], ["M9", 78.408, 77.920], ["M9", 78.408, 79.920], ["M9", 78.408, 81.920],
  ["M9", 78.408, 83.920], ["M9", 78.408, 119.120], ["M9", 78.408, 121.120], ["M9", 78.408, 123.120],
  ["M9", 78.408, 125.120], ["M9", 78.408, 127.120], ["M9", 121.608, 32.720], ["M9", 121.608, 34.720],
  ["M9", 121.608, 36.720], ["M9", 121.608, 38.720], ["M9", 121.608, 40.720], ["M9", 121.608, 75.920],
  ["M9", 121.608, 77.920], ["M9", 121.608, 79.920], ["M9", 121.608, 81.920], ["M9", 121.608, 83.920],
  ["M9", 121.608, 119.120], ["M9", 121.608, 121.120], ["M9", 121.608, 123.120], ["M9", 121.608, 125.120],
  ["M9", 121.608, 127.120], ["M9", 164.808, 32.720], ["M9", 164.808, 34.720], ["M9", 164.808, 36.720],
  ["M9", 164.808, 38.720], ["M9", 164.808, 40.720], ["M9", 164.808, 75.920], ["M9", 164.808, 77.920],
  ["M9", 164.808, 79.920], ["M9", 164.808, 81.920], ["M9", 164.808, 83.920], ["M9", 164.808, 119.120],
  ["M9", 164.808, 121.120], ["M9", 164.808, 123.120], ["M9", 164.808, 125.120], ["M9", 164.808, 127.120],
  ["M9", 208.008, 32.720], ["M9", 208.008, 34.720], ["M9", 208.008, 36.720], ["M9", 208.008, 38.720],
  ["M9", 208.008, 40.720], ["M9", 208.008, 75.920], ["M9", 208.008, 77.920], ["M9", 208.008, 79.920],
  ["M9", 208.008, 81.920], ["M9", 208.008, 83.920], ["M9", 208.008, 119.120], ["M9", 208.008, 121.120],
  ["M9", 208.008, 123.120], ["M9", 208.008, 125.120], ["M9", 208.008, 127.120], ["M9", 251.208, 32.720],
  ["M9", 251.208, 34.720], ["M9", 251.208, 36.720], ["M9", 251.208, 38.720], ["M9", 251.208, 40.720],
  ["M9", 251.208, 75.920], ["M9", 251.208, 77.920], ["M9", 251.208, 79.920], ["M9", 251.208, 81.920],
  ["M9", 251.208, 83.920], ["M9", 251.208, 119.120], ["M9", 251.208, 121.120], ["M9", 251.208, 123.120],
  ["M9", 251.208, 125.120], ["M9", 251.208, 127.120], ["M9", 294.408, 32.720], ["M9", 294.408, 34.720],
  ["M9", 294.408, 36.720], ["M9", 294.408, 38.720], ["M9", 294.408, 40.720], ["M9", 294.408, 75.920],
  ["M9", 294.408, 77.920], ["M9", 294.408, 79.920], ["M9", 294.408, 81.920], ["M9", 294.408, 83.920],
  ["M9", 294.408, 119.120], ["M9", 294.408, 121.120], ["M9", 294.408, 123.120], ["M9", 294.408, 125.120],
  ["M9", 294.408, 127.120], ["M9", 337.608, 32.720], ["M9", 337.608, 34.720], ["M9", 337.608, 36.720],
  ["M9", 337.608, 38.720], ["M9", 337.608, 40.720], ["M9", 337.608, 75.920], ["M9", 337.608, 77.920],
  ["M9", 337.608, 79.920], ["M9", 337.608, 81.920], ["M9", 337.608, 83.920], ["M9", 337.608, 119.120],
  ["M9", 337.608, 121.120], ["M9", 337.608, 123.120], ["M9", 337.608, 125.120], ["M9", 337.608, 127.120],
  ["M9", 380.808, 32.720], ["M9", 380.808, 34.720], ["M9", 380.808, 36.720], ["M9", 380.808, 38.720],
  ["M9", 380.808, 40.720], ["M9", 380.808, 75.920], ["M9", 380.808, 77.920], ["M9", 380.808, 79.920],
  ["M9", 380.808, 81.920], ["M9", 380.808, 83.920], ["M9", 380.808, 119.120], ["M9", 380.808, 121.120],
  ["M9", 380.808, 123.120], ["M9", 380.808, 125.120], ["M9", 380.808, 127.120], ["M9", 424.008, 32.720],
  ["M9", 424.008, 34.720], ["M9", 424.008, 36.720], ["M9", 424.008, 38.720], ["M9", 424.008, 40.720],
  ["M9", 424.008, 75.920], ["M9", 424.008, 77.920], ["M9", 424.008, 79.920], ["M9", 424.008, 81.920],
  ["M9", 424.008, 83.920], ["M9", 424.008, 119.120], ["M9", 424.008, 121.120], ["M9", 424.008, 123.120],
  ["M9", 424.008, 125.120], ["M9", 424.008, 127.120], ["M9", 467.208, 32.720], ["M9", 467.208, 34.720],
  ["M9", 467.208, 36.720], ["M9", 467.208, 38.720], ["M9", 467.208, 40.720], ["M9", 467.208, 75.920],
  ["M9", 467.208, 77.920], ["M9", 467.208, 79.920], ["M9", 467.208, 81.920], ["M9", 467.208, 83.920],
  ["M9", 467.208, 119.120], ["M9", 467.208, 121.120], ["M9", 467.208, 123.120], ["M9", 467.208, 125.120],
  ["M9", 467.208, 127.120],
]
# End of bump feed points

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

# ----------------------------------------------------------------------
# Ports that the specification leaves unused
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["tm_wr0_ptr[23]", "tm_wr0_ptr[24]", "tm_wr0_ptr[25]", "tm_wr0_ptr[26]", "tm_wr0_ptr[27]",
          "tm_wr0_ptr[28]", "tm_wr0_ptr[29]", "tm_wr0_ptr[30]", "tm_wr0_ptr[31]",
          "tm_wr1_ptr[23]", "tm_wr1_ptr[24]", "tm_wr1_ptr[25]", "tm_wr1_ptr[26]", "tm_wr1_ptr[27]",
          "tm_wr1_ptr[28]", "tm_wr1_ptr[29]", "tm_wr1_ptr[30]", "tm_wr1_ptr[31]"]
reason = "the reserved pointer bits 31 to 23 are written as 0 by the block"

[[allow]]
what   = "unread_input"
names  = ["tm_rreq_ptr[23]", "tm_rreq_ptr[24]", "tm_rreq_ptr[25]", "tm_rreq_ptr[26]", "tm_rreq_ptr[27]",
          "tm_rreq_ptr[28]", "tm_rreq_ptr[29]", "tm_rreq_ptr[30]", "tm_rreq_ptr[31]",
          "tm_rcy_ptr[23]", "tm_rcy_ptr[24]", "tm_rcy_ptr[25]", "tm_rcy_ptr[26]", "tm_rcy_ptr[27]",
          "tm_rcy_ptr[28]", "tm_rcy_ptr[29]", "tm_rcy_ptr[30]", "tm_rcy_ptr[31]"]
reason = "the reserved pointer bits 31 to 23 are ignored on input"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
          "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
          "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
          "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 11, so the upper write data and its byte strobes are not stored"
