export PLATFORM = asap7
export DESIGN_NAME = kelso_vfu
export DESIGN_NICKNAME = kelso_vfu
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANE_VIEWS ?= $(abspath $(WORK_HOME)/../vfu_lane/views)

# SOURCES
# The lanes are hardened blocks, known to synthesis by their timing view
# only. With the lane's RTL present, the front end would give the black box
# the RTL's generate indices as parameters, which the view lacks.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/vfu_lane.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/flow/kelso_vfu/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_VIEWS)/vfu_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/vfu_lane_slow.lib

# SYNTHESIS
# LVT comes first, so flops, clock gates and the clock tree are LVT. The
# stock adder map and ABC inside synth give slower adders and multipliers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 4
export SKIP_REPORT_METRICS = 1

# FLOORPLAN TO PLACEMENT
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/vfu_lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/vfu_lane_typical.lib
# Chains as clock:count:first port bit:longest chain, and the clock
# divider's buffer, whose two registers stay off the chains.
export SCAN_CHAINS = core_clk:8:64:400 axi_clk:2:72:200
export SCAN_DIVIDER = u_clock_divider.u_axi_clock_buffer
export PLACE_DENSITY = 0.65

# CLOCK TREE AND REPAIR
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# The macros' write clocks run this far ahead of the registers' mean (ps).
export MACRO_WRITE_CLOCK_LEAD = 80
export CTS_ROUTING_LAYERS = M5-M7
export HOLD_MARGIN = 10
# Hold slack (ps) that a direct scan link across a clock skew of more than
# 10 ps must keep at global route. The skew of such links moved by up to
# 33 ps between global route and extraction (run T17).
export SCAN_LINK_HOLD_GUARD = 35
# Setup margin of the repair on extracted wires (ps). Sign-off read the
# worst input path 14.2 ps worse than this stage (run T8).
export ECO_SETUP_MARGIN = 20
# Hold band (ps) within which that repair leaves a cell out of its SLVT
# swaps. The store data registers' enables from st_ready_i run through gates
# that also carry hold paths from the spare registers within 20 ps, and with
# the default band of twice the hold margin the stage left setup at -23.1 ps
# (run T12).
export ECO_HOLD_GUARD = 10
# That repair may also slow the leaf buffer of a register that still fails
# setup, so that its clock edge comes later (run T13).
export ECO_LATER_LEAVES = 1
# Repeaters at least every 100 um, so that no top net reaches a far lane
# on one long wire.
export MAX_WIRE_LENGTH = 100

# ROUTING
# Signals route on M1 to M7 and cross the lanes on M7 only. M8 and M9
# carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GLOBAL_ROUTE_ADJUSTMENTS = M2 0.5 M3 0.35 M4-M7 0.2

# GDS
# The lanes' own GDS is merged in. The macros' library has no layout, so
# they stay empty cells.
export ADDITIONAL_GDS = $(abspath $(LANE_VIEWS)/../6_final.gds)
export GDS_ALLOW_EMPTY = fakeregfile.*
