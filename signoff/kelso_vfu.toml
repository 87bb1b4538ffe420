include = "signoff/kelso_vfu.limits.toml"
design = "designs/kelso_vfu.json"
patience = 4

[files]
synth = "build/flow/kelso_vfu/results/asap7/kelso_vfu/base/1_2_yosys.v"
odb = "build/flow/kelso_vfu/6_final.odb"
gds = "build/flow/kelso_vfu/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kelso_vfu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kelso_vfu.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kelso_vfu.capture.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# PORT BUDGETS IN SHIFT
# The functional ports keep their budgets in shift; scan ports get 30% of the
# shift period of their clock each way.
[[timing.port]]
name = ["iss_*", "cpl_*", "exc_*", "core_rst_n", "axi_phase_i"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["scan_in[72]", "scan_in[73]", "scan_out[72]", "scan_out[73]"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.353]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "vfu_lane"
lef = "build/flow/vfu_lane/views/vfu_lane.lef"
gds = "build/flow/vfu_lane/6_final.gds"
lib = { slow = "build/flow/vfu_lane/views/vfu_lane_slow.lib", typical = "build/flow/vfu_lane/views/vfu_lane_typical.lib", fast = "build/flow/vfu_lane/views/vfu_lane_fast.lib" }

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["iss_op_i[48]", "iss_op_i[49]", "iss_op_i[50]", "iss_op_i[51]", "iss_op_i[52]", "iss_op_i[53]",
         "iss_op_i[54]", "iss_op_i[55]", "iss_op_i[56]", "iss_op_i[57]", "iss_op_i[58]", "iss_op_i[59]",
         "iss_op_i[60]", "iss_op_i[61]", "iss_op_i[62]", "iss_op_i[63]"]
reason = "bits 63:48 of the operation word are reserved"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the slave decodes word addresses only"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
         "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register field lies in bits 31:24 (the widest is PATTERNk, bits 23:0)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL declares the ports only"

# POWER
[power]
workload = "test=workload"
# Bump feed points: VDD and VSS bumps on 50 um grids 25 um apart, each with
# a 16 um pad, and points on the net's M9 straps under each pad. Generated
# by flow/scripts/pdn_top.tcl, which writes reports/2_3_bump_sources.toml
# beside the top's database, and copied here unchanged.
sources.VDD = [
  ["M9", 48.429, 28.510],
  ["M9", 48.429, 34.510],
  ["M9", 48.429, 40.510],
  ["M9", 41.286, 28.510],
  ["M9", 41.286, 34.510],
  ["M9", 41.286, 40.510],
  ["M9", 34.143, 28.510],
  ["M9", 34.143, 34.510],
  ["M9", 34.143, 40.510],
  ["M9", 48.429, 78.510],
  ["M9", 48.429, 84.510],
  ["M9", 48.429, 90.510],
  ["M9", 41.286, 78.510],
  ["M9", 41.286, 84.510],
  ["M9", 41.286, 90.510],
  ["M9", 34.143, 78.510],
  ["M9", 34.143, 84.510],
  ["M9", 34.143, 90.510],
  ["M9", 48.429, 128.510],
  ["M9", 48.429, 134.510],
  ["M9", 48.429, 140.510],
  ["M9", 41.286, 128.510],
  ["M9", 41.286, 134.510],
  ["M9", 41.286, 140.510],
  ["M9", 34.143, 128.510],
  ["M9", 34.143, 134.510],
  ["M9", 34.143, 140.510],
  ["M9", 98.430, 28.510],
  ["M9", 98.430, 34.510],
  ["M9", 98.430, 40.510],
  ["M9", 91.287, 28.510],
  ["M9", 91.287, 34.510],
  ["M9", 91.287, 40.510],
  ["M9", 84.144, 28.510],
  ["M9", 84.144, 34.510],
  ["M9", 84.144, 40.510],
  ["M9", 98.430, 78.510],
  ["M9", 98.430, 84.510],
  ["M9", 98.430, 90.510],
  ["M9", 91.287, 78.510],
  ["M9", 91.287, 84.510],
  ["M9", 91.287, 90.510],
  ["M9", 84.144, 78.510],
  ["M9", 84.144, 84.510],
  ["M9", 84.144, 90.510],
  ["M9", 98.430, 128.510],
  ["M9", 98.430, 134.510],
  ["M9", 98.430, 140.510],
  ["M9", 91.287, 128.510],
  ["M9", 91.287, 134.510],
  ["M9", 91.287, 140.510],
  ["M9", 84.144, 128.510],
  ["M9", 84.144, 134.510],
  ["M9", 84.144, 140.510],
  ["M9", 148.431, 28.510],
  ["M9", 148.431, 34.510],
  ["M9", 148.431, 40.510],
  ["M9", 141.288, 28.510],
  ["M9", 141.288, 34.510],
  ["M9", 141.288, 40.510],
  ["M9", 134.145, 28.510],
  ["M9", 134.145, 34.510],
  ["M9", 134.145, 40.510],
  ["M9", 148.431, 78.510],
  ["M9", 148.431, 84.510],
  ["M9", 148.431, 90.510],
  ["M9", 141.288, 78.510],
  ["M9", 141.288, 84.510],
  ["M9", 141.288, 90.510],
  ["M9", 134.145, 78.510],
  ["M9", 134.145, 84.510],
  ["M9", 134.145, 90.510],
  ["M9", 148.431, 128.510],
  ["M9", 148.431, 134.510],
  ["M9", 148.431, 140.510],
  ["M9", 141.288, 128.510],
  ["M9", 141.288, 134.510],
  ["M9", 141.288, 140.510],
  ["M9", 134.145, 128.510],
  ["M9", 134.145, 134.510],
  ["M9", 134.145, 140.510],
  ["M9", 198.432, 28.510],
  ["M9", 198.432, 34.510],
  ["M9", 198.432, 40.510],
  ["M9", 191.289, 28.510],
  ["M9", 191.289, 34.510],
  ["M9", 191.289, 40.510],
  ["M9", 184.146, 28.510],
  ["M9", 184.146, 34.510],
  ["M9", 184.146, 40.510],
  ["M9", 198.432, 78.510],
  ["M9", 198.432, 84.510],
  ["M9", 198.432, 90.510],
  ["M9", 191.289, 78.510],
  ["M9", 191.289, 84.510],
  ["M9", 191.289, 90.510],
  ["M9", 184.146, 78.510],
  ["M9", 184.146, 84.510],
  ["M9", 184.146, 90.510],
  ["M9", 198.432, 128.510],
  ["M9", 198.432, 134.510],
  ["M9", 198.432, 140.510],
  ["M9", 191.289, 128.510],
  ["M9", 191.289, 134.510],
  ["M9", 191.289, 140.510],
  ["M9", 184.146, 128.510],
  ["M9", 184.146, 134.510],
  ["M9", 184.146, 140.510],
  ["M9", 248.433, 28.510],
  ["M9", 248.433, 34.510],
  ["M9", 248.433, 40.510],
  ["M9", 241.290, 28.510],
  ["M9", 241.290, 34.510],
  ["M9", 241.290, 40.510],
  ["M9", 234.147, 28.510],
  ["M9", 234.147, 34.510],
  ["M9", 234.147, 40.510],
  ["M9", 248.433, 78.510],
  ["M9", 248.433, 84.510],
  ["M9", 248.433, 90.510],
  ["M9", 241.290, 78.510],
  ["M9", 241.290, 84.510],
  ["M9", 241.290, 90.510],
  ["M9", 234.147, 78.510],
  ["M9", 234.147, 84.510],
  ["M9", 234.147, 90.510],
  ["M9", 248.433, 128.510],
  ["M9", 248.433, 134.510],
  ["M9", 248.433, 140.510],
  ["M9", 241.290, 128.510],
  ["M9", 241.290, 134.510],
  ["M9", 241.290, 140.510],
  ["M9", 234.147, 128.510],
  ["M9", 234.147, 134.510],
  ["M9", 234.147, 140.510],
  ["M9", 298.434, 28.510],
  ["M9", 298.434, 34.510],
  ["M9", 298.434, 40.510],
  ["M9", 291.291, 28.510],
  ["M9", 291.291, 34.510],
  ["M9", 291.291, 40.510],
  ["M9", 284.148, 28.510],
  ["M9", 284.148, 34.510],
  ["M9", 284.148, 40.510],
  ["M9", 298.434, 78.510],
  ["M9", 298.434, 84.510],
  ["M9", 298.434, 90.510],
  ["M9", 291.291, 78.510],
  ["M9", 291.291, 84.510],
  ["M9", 291.291, 90.510],
  ["M9", 284.148, 78.510],
  ["M9", 284.148, 84.510],
  ["M9", 284.148, 90.510],
  ["M9", 298.434, 128.510],
  ["M9", 298.434, 134.510],
  ["M9", 298.434, 140.510],
  ["M9", 291.291, 128.510],
  ["M9", 291.291, 134.510],
  ["M9", 291.291, 140.510],
  ["M9", 284.148, 128.510],
  ["M9", 284.148, 134.510],
  ["M9", 284.148, 140.510],
]
sources.VSS = [
  ["M9", 23.429, 3.510],
  ["M9", 23.429, 9.510],
  ["M9", 23.429, 15.510],
  ["M9", 16.286, 3.510],
  ["M9", 16.286, 9.510],
  ["M9", 16.286, 15.510],
  ["M9", 9.143, 3.510],
  ["M9", 9.143, 9.510],
  ["M9", 9.143, 15.510],
  ["M9", 23.429, 53.510],
  ["M9", 23.429, 59.510],
  ["M9", 23.429, 65.510],
  ["M9", 16.286, 53.510],
  ["M9", 16.286, 59.510],
  ["M9", 16.286, 65.510],
  ["M9", 9.143, 53.510],
  ["M9", 9.143, 59.510],
  ["M9", 9.143, 65.510],
  ["M9", 23.429, 103.510],
  ["M9", 23.429, 109.510],
  ["M9", 23.429, 115.510],
  ["M9", 16.286, 103.510],
  ["M9", 16.286, 109.510],
  ["M9", 16.286, 115.510],
  ["M9", 9.143, 103.510],
  ["M9", 9.143, 109.510],
  ["M9", 9.143, 115.510],
  ["M9", 23.429, 153.510],
  ["M9", 23.429, 159.510],
  ["M9", 23.429, 165.510],
  ["M9", 16.286, 153.510],
  ["M9", 16.286, 159.510],
  ["M9", 16.286, 165.510],
  ["M9", 9.143, 153.510],
  ["M9", 9.143, 159.510],
  ["M9", 9.143, 165.510],
  ["M9", 73.430, 3.510],
  ["M9", 73.430, 9.510],
  ["M9", 73.430, 15.510],
  ["M9", 66.287, 3.510],
  ["M9", 66.287, 9.510],
  ["M9", 66.287, 15.510],
  ["M9", 59.144, 3.510],
  ["M9", 59.144, 9.510],
  ["M9", 59.144, 15.510],
  ["M9", 73.430, 53.510],
  ["M9", 73.430, 59.510],
  ["M9", 73.430, 65.510],
  ["M9", 66.287, 53.510],
  ["M9", 66.287, 59.510],
  ["M9", 66.287, 65.510],
  ["M9", 59.144, 53.510],
  ["M9", 59.144, 59.510],
  ["M9", 59.144, 65.510],
  ["M9", 73.430, 103.510],
  ["M9", 73.430, 109.510],
  ["M9", 73.430, 115.510],
  ["M9", 66.287, 103.510],
  ["M9", 66.287, 109.510],
  ["M9", 66.287, 115.510],
  ["M9", 59.144, 103.510],
  ["M9", 59.144, 109.510],
  ["M9", 59.144, 115.510],
  ["M9", 73.430, 153.510],
  ["M9", 73.430, 159.510],
  ["M9", 73.430, 165.510],
  ["M9", 66.287, 153.510],
  ["M9", 66.287, 159.510],
  ["M9", 66.287, 165.510],
  ["M9", 59.144, 153.510],
  ["M9", 59.144, 159.510],
  ["M9", 59.144, 165.510],
  ["M9", 123.431, 3.510],
  ["M9", 123.431, 9.510],
  ["M9", 123.431, 15.510],
  ["M9", 116.288, 3.510],
  ["M9", 116.288, 9.510],
  ["M9", 116.288, 15.510],
  ["M9", 109.145, 3.510],
  ["M9", 109.145, 9.510],
  ["M9", 109.145, 15.510],
  ["M9", 123.431, 53.510],
  ["M9", 123.431, 59.510],
  ["M9", 123.431, 65.510],
  ["M9", 116.288, 53.510],
  ["M9", 116.288, 59.510],
  ["M9", 116.288, 65.510],
  ["M9", 109.145, 53.510],
  ["M9", 109.145, 59.510],
  ["M9", 109.145, 65.510],
  ["M9", 123.431, 103.510],
  ["M9", 123.431, 109.510],
  ["M9", 123.431, 115.510],
  ["M9", 116.288, 103.510],
  ["M9", 116.288, 109.510],
  ["M9", 116.288, 115.510],
  ["M9", 109.145, 103.510],
  ["M9", 109.145, 109.510],
  ["M9", 109.145, 115.510],
  ["M9", 123.431, 153.510],
  ["M9", 123.431, 159.510],
  ["M9", 123.431, 165.510],
  ["M9", 116.288, 153.510],
  ["M9", 116.288, 159.510],
  ["M9", 116.288, 165.510],
  ["M9", 109.145, 153.510],
  ["M9", 109.145, 159.510],
  ["M9", 109.145, 165.510],
  ["M9", 173.432, 3.510],
  ["M9", 173.432, 9.510],
  ["M9", 173.432, 15.510],
  ["M9", 166.289, 3.510],
  ["M9", 166.289, 9.510],
  ["M9", 166.289, 15.510],
  ["M9", 159.146, 3.510],
  ["M9", 159.146, 9.510],
  ["M9", 159.146, 15.510],
  ["M9", 173.432, 53.510],
  ["M9", 173.432, 59.510],
  ["M9", 173.432, 65.510],
  ["M9", 166.289, 53.510],
  ["M9", 166.289, 59.510],
  ["M9", 166.289, 65.510],
  ["M9", 159.146, 53.510],
  ["M9", 159.146, 59.510],
  ["M9", 159.146, 65.510],
  ["M9", 173.432, 103.510],
  ["M9", 173.432, 109.510],
  ["M9", 173.432, 115.510],
  ["M9", 166.289, 103.510],
  ["M9", 166.289, 109.510],
  ["M9", 166.289, 115.510],
  ["M9", 159.146, 103.510],
  ["M9", 159.146, 109.510],
  ["M9", 159.146, 115.510],
  ["M9", 173.432, 153.510],
  ["M9", 173.432, 159.510],
  ["M9", 173.432, 165.510],
  ["M9", 166.289, 153.510],
  ["M9", 166.289, 159.510],
  ["M9", 166.289, 165.510],
  ["M9", 159.146, 153.510],
  ["M9", 159.146, 159.510],
  ["M9", 159.146, 165.510],
  ["M9", 223.433, 3.510],
  ["M9", 223.433, 9.510],
  ["M9", 223.433, 15.510],
  ["M9", 216.290, 3.510],
  ["M9", 216.290, 9.510],
  ["M9", 216.290, 15.510],
  ["M9", 209.147, 3.510],
  ["M9", 209.147, 9.510],
  ["M9", 209.147, 15.510],
  ["M9", 223.433, 53.510],
  ["M9", 223.433, 59.510],
  ["M9", 223.433, 65.510],
  ["M9", 216.290, 53.510],
  ["M9", 216.290, 59.510],
  ["M9", 216.290, 65.510],
  ["M9", 209.147, 53.510],
  ["M9", 209.147, 59.510],
  ["M9", 209.147, 65.510],
  ["M9", 223.433, 103.510],
  ["M9", 223.433, 109.510],
  ["M9", 223.433, 115.510],
  ["M9", 216.290, 103.510],
  ["M9", 216.290, 109.510],
  ["M9", 216.290, 115.510],
  ["M9", 209.147, 103.510],
  ["M9", 209.147, 109.510],
  ["M9", 209.147, 115.510],
  ["M9", 223.433, 153.510],
  ["M9", 223.433, 159.510],
  ["M9", 223.433, 165.510],
  ["M9", 216.290, 153.510],
  ["M9", 216.290, 159.510],
  ["M9", 216.290, 165.510],
  ["M9", 209.147, 153.510],
  ["M9", 209.147, 159.510],
  ["M9", 209.147, 165.510],
  ["M9", 273.434, 3.510],
  ["M9", 273.434, 9.510],
  ["M9", 273.434, 15.510],
  ["M9", 266.291, 3.510],
  ["M9", 266.291, 9.510],
  ["M9", 266.291, 15.510],
  ["M9", 259.148, 3.510],
  ["M9", 259.148, 9.510],
  ["M9", 259.148, 15.510],
  ["M9", 273.434, 53.510],
  ["M9", 273.434, 59.510],
  ["M9", 273.434, 65.510],
  ["M9", 266.291, 53.510],
  ["M9", 266.291, 59.510],
  ["M9", 266.291, 65.510],
  ["M9", 259.148, 53.510],
  ["M9", 259.148, 59.510],
  ["M9", 259.148, 65.510],
  ["M9", 273.434, 103.510],
  ["M9", 273.434, 109.510],
  ["M9", 273.434, 115.510],
  ["M9", 266.291, 103.510],
  ["M9", 266.291, 109.510],
  ["M9", 266.291, 115.510],
  ["M9", 259.148, 103.510],
  ["M9", 259.148, 109.510],
  ["M9", 259.148, 115.510],
  ["M9", 273.434, 153.510],
  ["M9", 273.434, 159.510],
  ["M9", 273.434, 165.510],
  ["M9", 266.291, 153.510],
  ["M9", 266.291, 159.510],
  ["M9", 266.291, 165.510],
  ["M9", 259.148, 153.510],
  ["M9", 259.148, 159.510],
  ["M9", 259.148, 165.510],
]
