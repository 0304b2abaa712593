# ----------------------------------------------------------------------
# hbmc_top.toml
# Sign-off configuration of the assembled block
# ----------------------------------------------------------------------

include  = "signoff/hbmc_top.limits.toml"
design   = "design.json"
patience = 2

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
# Supply feed
# ----------------------------------------------------------------------

# Bumps on the M9 straps, 43.2 um apart along the die and 43.2 um across
# it, with the ground bumps set between the supply bumps.
[power]
sources.VDD = [
  ["M9", 7.740, 36.000], ["M9", 7.740, 79.200], ["M9", 7.740, 122.400], ["M9", 50.940, 36.000],
  ["M9", 50.940, 79.200], ["M9", 50.940, 122.400], ["M9", 94.140, 36.000], ["M9", 94.140, 79.200],
  ["M9", 94.140, 122.400], ["M9", 137.340, 36.000], ["M9", 137.340, 79.200], ["M9", 137.340, 122.400],
  ["M9", 180.540, 36.000], ["M9", 180.540, 79.200], ["M9", 180.540, 122.400], ["M9", 223.740, 36.000],
  ["M9", 223.740, 79.200], ["M9", 223.740, 122.400], ["M9", 266.940, 36.000], ["M9", 266.940, 79.200],
  ["M9", 266.940, 122.400], ["M9", 310.140, 36.000], ["M9", 310.140, 79.200], ["M9", 310.140, 122.400],
  ["M9", 353.340, 36.000], ["M9", 353.340, 79.200], ["M9", 353.340, 122.400], ["M9", 396.540, 36.000],
  ["M9", 396.540, 79.200], ["M9", 396.540, 122.400], ["M9", 439.740, 36.000], ["M9", 439.740, 79.200],
  ["M9", 439.740, 122.400],
]
sources.VSS = [
  ["M9", 26.140, 14.400], ["M9", 26.140, 57.600], ["M9", 26.140, 100.800], ["M9", 26.140, 144.000],
  ["M9", 69.340, 14.400], ["M9", 69.340, 57.600], ["M9", 69.340, 100.800], ["M9", 69.340, 144.000],
  ["M9", 112.540, 14.400], ["M9", 112.540, 57.600], ["M9", 112.540, 100.800], ["M9", 112.540, 144.000],
  ["M9", 155.740, 14.400], ["M9", 155.740, 57.600], ["M9", 155.740, 100.800], ["M9", 155.740, 144.000],
  ["M9", 198.940, 14.400], ["M9", 198.940, 57.600], ["M9", 198.940, 100.800], ["M9", 198.940, 144.000],
  ["M9", 242.140, 14.400], ["M9", 242.140, 57.600], ["M9", 242.140, 100.800], ["M9", 242.140, 144.000],
  ["M9", 285.340, 14.400], ["M9", 285.340, 57.600], ["M9", 285.340, 100.800], ["M9", 285.340, 144.000],
  ["M9", 328.540, 14.400], ["M9", 328.540, 57.600], ["M9", 328.540, 100.800], ["M9", 328.540, 144.000],
  ["M9", 371.740, 14.400], ["M9", 371.740, 57.600], ["M9", 371.740, 100.800], ["M9", 371.740, 144.000],
  ["M9", 414.940, 14.400], ["M9", 414.940, 57.600], ["M9", 414.940, 100.800], ["M9", 414.940, 144.000],
  ["M9", 458.140, 14.400], ["M9", 458.140, 57.600], ["M9", 458.140, 100.800], ["M9", 458.140, 144.000],
]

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
