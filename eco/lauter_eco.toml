# ----------------------------------------------------------------------------
# lauter_eco.toml
# Sign-off configuration of the release 1.1 ECO
# ----------------------------------------------------------------------------

# The design file points into build/eco/src, which make eco_source lays out
# from the release sources and the patches in eco/patches.
include = "signoff/lauter.limits.toml"
name    = "lauter-eco"
design  = "eco/design.json"

# axil_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/eco/flow/1_synth.v"
odb   = "build/eco/flow/final.odb"
gds   = "build/eco/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lauter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lauter_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 is always 0"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]",
          "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "bits 31:20 belong to the ID register alone, and these bits of its constant are 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[3]"]
reason = "no writable field lies above bit 19, so these write bits are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
reason = "asynchronous reset inputs, each into the two-stage synchronizer of its own domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run's second symbol starts one full symbol of sustained
# traffic after its first.
[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# ----------------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------------

# The ECO starts from release 1.0's final database, which build/flow holds.
# The old cones of s_axil_rdata bits 9:6 (17 gates and 4 hold buffers) are
# removed, and the 14 new flops join the leaves of the clock trees.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_register_file._1029_", "u_register_file._1030_", "u_register_file._1031_",
          "u_register_file._1032_", "u_register_file._1034_", "u_register_file._1035_",
          "u_register_file._1036_", "u_register_file._1037_", "u_register_file._1038_",
          "u_register_file._1040_", "u_register_file._1041_", "u_register_file._1042_",
          "u_register_file._1043_", "u_register_file._1045_", "u_register_file._1046_",
          "u_register_file._1047_", "u_register_file._1048_", "u_register_file.hold5261",
          "u_register_file.hold5384", "u_register_file.hold5464", "u_register_file.hold5875",
          "g_combine[0].u_combining_lane.first_layer_clip$_DFFE_PP_",
          "g_combine[0].u_combining_lane.sum_clip$_SDFF_PN0_",
          "g_combine[1].u_combining_lane.first_layer_clip$_DFFE_PP_",
          "g_combine[1].u_combining_lane.sum_clip$_SDFF_PN0_",
          "g_lane[0].u_recursion_lane.weight_clip$_SDFF_PN0_",
          "g_lane[1].u_recursion_lane.weight_clip$_SDFF_PN0_",
          "u_register_file.status_clear[6]$_SDFF_PN0_", "u_register_file.status_clear[7]$_SDFF_PN0_",
          "u_sequencer.clear_seen[6]$_SDFF_PN0_", "u_sequencer.clear_seen[7]$_SDFF_PN0_",
          "u_sequencer.output_clip_relay$_SDFF_PN0_", "u_sequencer.weight_clip_relay$_SDFF_PN0_",
          "u_sequencer.status[6]$_SDFF_PN0_", "u_sequencer.status[7]$_SDFF_PN0_"]
reason = "the removed cells are the old cones of s_axil_rdata bits 9:6, and the added flops are the flag registers of release 1.1 on the nearest leaves of their trees (plan, section 13)"

# ----------------------------------------------------------------------------
# Size of the change, bounds from the plan, section 13
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 700
