source $::env(PROJECT_ROOT)/constraints/kelso_vfu.func.sdc

# Scan enable and test mode stay free in implementation, so that repair also
# sees the shift paths into the scan inputs. Each sign-off mode fixes them.
unset_case_analysis [get_ports {scan_en test_mode}]

# With both corners loaded, axi_clk takes the slow corner's latency up to its
# divider at the fast corner too, so hold between the two clocks reads about
# 190 ps worse than in a fast-corner session (-118 against +71 ps in a trial),
# and hold repair ran out of buffers on it. Implementation leaves hold
# between the clocks to sign-off, which loads one corner at a time and keeps
# these paths.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Paths into the lanes read up to 66 ps better on the lanes' timing views
# than in the flat design, where the top's registers and the lanes' share
# only the trunk root and OCV acts on 400 ps of each branch. Implementation
# gives them that much more setup uncertainty. Sign-off's constraints keep
# the specification's 35 ps.
set_clock_uncertainty -setup 100 [get_pins u_lane*/core_clk]

# The lanes' timing views give each arc its longest delay at the view's
# corner, so at the fast corner a lane output reads about 6% later than its
# shortest path (lx_elem_o[1] of lane 0 at 246.0 ps against 232.3 ps flat,
# run T21), and hold repair took no action on a path that the flat timer
# read at -2.0 ps. Implementation gives the lanes' arcs 10% in place of the
# 5% early derate.
set_timing_derate -early -cell_delay 0.90 [get_cells u_lane*]

# The kit's cells give their 320 ps slew limit on input pins only, and the
# lanes' timing views give none, so repair never judged a top net that ends
# at a lane. One such net, from a NOR2x1 over 72 um into lane 1, reached
# 364 ps at the lane pin (run T17). The same limit is set on every pin.
set_max_transition 320 [current_design]

# Hold into the buffer macros' write pins read 15.3 ps worse on the routed
# wires than at global route, where repair had left every path its 10 ps
# margin, and nine write data pins of buffer macro 1 missed by up to 3.9 ps
# at FF after the repair on extracted wires, which adds no buffers (run T24).
# Implementation gives the macros' write clocks 20 ps more hold uncertainty.
set_clock_uncertainty -hold 28 [get_pins */wclk]
