export PLATFORM = asap7
export DESIGN_NAME = vfu_lane
export DESIGN_NICKNAME = vfu_lane
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/vfu_lane/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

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
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Chains as clock:count:first port bit:longest chain, and the clock
# divider's buffer, whose two registers stay off the chains.
export SCAN_CHAINS = core_clk:16:0:400
export SCAN_DIVIDER =
export PLACE_DENSITY = 0.65

# CLOCK TREE AND REPAIR
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# The macros' write clocks run this far ahead of the registers' mean (ps).
export MACRO_WRITE_CLOCK_LEAD = 80
export CTS_ROUTING_LAYERS = M5-M6
# The port paths leave a window of about 60 ps between hold at the fast
# corner and setup at the slow one, so the hold margin covers only the few
# picoseconds that the flat design loses against the block alone.
export HOLD_MARGIN = 6
# Setup margin of the repair on extracted wires (ps). Sign-off read the
# worst input path 8.6 ps worse than this stage (run L10).
export ECO_SETUP_MARGIN = 12

# ROUTING
# The lane routes on M1 to M6. M7 and up belong to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export GLOBAL_ROUTE_ADJUSTMENTS = M2 0.5 M3 0.35 M4-M6 0.2

# GDS
# The banks' library has no layout, so they stay empty cells.
export GDS_ALLOW_EMPTY = fakeregfile.*
