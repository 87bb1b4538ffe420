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
