kind = "block"
kit = "asap7"
cells = 28000              # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.8          # top share of 2.4% at full load (3% at 1.25x full load), from the bumps to the lane pins

[routing]
top_layer = "M7"           # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"              # targets are at SS, 0.63 V, 100 C
macro_mw = { fakeregfile_64x64 = 1.0 }   # each 64x64 macro at 850 MHz, both ports active every cycle

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176          # 850 MHz

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture"]
period_ns = 2.352          # core clock divided by two

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 20.0           # the divider runs from the shift clock
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0           # scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]   # hold, setup

# PORTS

[[timing.port]]
name = ["iss_*", "cpl_*", "exc_*", "core_rst_n", "axi_phase_i"]   # issue unit side
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["ld_*", "st_*"]    # L1 data cache side, across the core
modes = ["func", "capture"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["s_axi_*"]         # AXI4-Lite, on axi_clk
modes = ["func", "capture"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# GOALS

# Throughput is four multiply-adds per cycle for each pipe of a lane, eight with the planned two.
# The workload run prints FIGURE madds_per_cycle and FIGURE madd_pipes_per_lane.
[[goal]]
figure = "madd_rate_vs_plan"
value = "bench_madds_per_cycle / (4 * bench_madd_pipes_per_lane)"
min = 1.0

[[goal]]
figure = "bench_madd_pipes_per_lane"
min = 1
max = 2

# OUTLINE, FIXED AT RTL FREEZE
# 308.88 x 169.02 um with four lanes in a row and channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
min = 52150.0
max = 52260.0

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.8                  # about 2:1
max = 2.2

# LATENCIES
# A multiply-add result reaches a dependent operand within 8 cycles of the
# producer's operand registers: direct, routed through the crossbar, for a
# consumer longer than its producer, and in an accumulate chain. The chaining
# run prints each as the worst over its producer and consumer pairs.
[[goal]]
figure = "bench_max_chained_operand_latency"
max = 8

[[goal]]
figure = "bench_max_chained_routed_b_latency"
max = 8

[[goal]]
figure = "bench_max_chained_longer_consumer_latency"
max = 8

[[goal]]
figure = "bench_max_chained_accumulate_latency"
max = 8

# An accumulate chain of 64-element multiply-adds dispatches every 16 / MADD_PIPES cycles.
[[goal]]
figure = "accumulate_interval_vs_plan"
value = "bench_max_chained_accumulate_dispatch_interval * bench_madd_pipes_per_lane"
max = 16

# Load data reaches a register bank in at most 6 cycles.
[[goal]]
figure = "bench_max_load_beat_latency_max_in_order"
max = 6

[[goal]]
figure = "bench_max_load_beat_latency_max_buffered"
max = 6
