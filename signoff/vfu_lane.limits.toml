kind = "block"
kit = "asap7"
cells = 48000              # twice the planned 24,000 cells of one lane

[limits]
ir_drop_pct = 0.6          # lane share of 2.4% at full load (3% at 1.25x full load), fed at its own M6 pins

[routing]
top_layer = "M6"           # lanes route on M1 to M6
top_supply_layer = "M6"    # M7 and up belong to the top

[power]
corner = "SS"              # targets are at SS, 0.63 V, 100 C
macro_mw = { fakeregfile_64x64 = 1.0 }   # each 64x64 macro at 850 MHz, both ports active every cycle

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176          # 850 MHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0           # scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]   # hold, setup

# OUTLINE, FIXED AT RTL FREEZE
# The lane's outline at RTL freeze (53% utilization then); the top's outline holds four of them in a row.
[[goal]]
figure = "die_area_um2"
min = 7740.0
max = 7790.0
