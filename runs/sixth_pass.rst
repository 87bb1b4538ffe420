Sixth pass: the top's late gates, skewed scan links and lane input slew
======================================================================

This record covers runs T18 and T19 of the top. T18 follows T17 with four
changes to the top's flow (3e0da2d), and T19 repeats T18's repair on
extracted wires with two more (7ab8151). The RTL is unchanged (196da9f for
the lane, ab837b6 for the top), and so is the lane: L16 stands, since none
of the changes reaches it (see the section on the lane).

Causes read from T17
--------------------

Every cause below was read from T17's databases in OpenROAD sessions of
their own, with the flow's constraints.

Late gates at the top. T17's top registers spanned 480.7 to 592.1 ps at
6_final. Grouped by the clock gate above them, the late ones were whole
gates: the sequencer's queue gate (48 registers at 589.6 to 592.1 ps), its
exception gates (four of 15 registers at 576.3 to 585.2 ps), the
configuration read gate (33 at 562.2 to 564.6 ps) and the completion gates
(19 and 41 at 543.0 to 551.6 ps), against a mean of 517.7 ps. Their clock
runs through up to 14 of the tree builder's delay buffers::

    inferred_clock_gate_61 < clkbuf_leaf_0_core_clk < delaybuf_118 < delaybuf_117
      < delaybuf_124 < ... < delaybuf_119 < delaybuf_125 < delaybuf_128 < delaybuf_127
      < delaybuf_126 < clkbuf_1_0_0_core_clk < clkbuf_0_core_clk

The tree stage trims delay chains whose registers arrive late, but it
found a chain only where its first buffer is driven by something other than
a delay buffer. Here ``delaybuf_128`` branches to a leaf buffer and to
``delaybuf_125``, which starts a nested chain, and ``delaybuf_124`` branches
again, so the nested chains were never trimmed. The trim now also starts a
chain at a delay buffer whose driving net has more than one load, at the top
only, in up to eight rounds. On T17's own placement the tree stage then
gave:

.. list-table::
   :header-rows: 1

   * - At the tree stage, T17's placement
     - T17
     - T17 with the nested trim
   * - top registers, 1st and 99th percentile (ps)
     - 464.2, 557.6
     - 464.2, 528.3
   * - latest top register (ps)
     - 557.9
     - 531.6
   * - sequencer queue gate, mean (ps)
     - 557.5
     - 486.6

Skewed scan links. The hold miss at sign-off was a direct scan link,
``u_store_path.spare_q[196]`` into the scan input of
``u_load_buffer.g_macro[2].u_sram.write_data_i[42]``. At global route it had
12.9 ps of hold, with the capturing clock 22.6 ps ahead of the launching
one; on the extracted wires it had -12.4 ps, with the capturing clock 1.4 ps
behind. Over all 1,754 direct scan links of T17, the change in hold slack
between global route and extraction was within 5 ps for 1,703 links. The
seven links that lost 23 to 33 ps all crossed clock branches more than 14 ps
apart at global route. A swap in place has nothing to slow on such a link,
so the global route stage now gives every direct scan link across more than
10 ps of skew, with less than 35 ps of hold there (``SCAN_LINK_HOLD_GUARD``),
one BUFx2 (RVT) at the scan input for each 12 ps short. On T17's global
route database that is 71 buffers on 51 links, which then read 38 to 62 ps.
The scan inputs carry no functional path, so the buffers cost no setup.

Slew into the lanes. The kit's Liberty sets its 320 ps limit on input pins
only, and the lane's timing views set none, so no repair at the top judged a
net whose sinks are lane pins. On T17's final database, with the kit's
limit set on the whole design, the timer reads two pins over:
``u_lane1/lw_mask_i[1]`` at 364.2 ps and its driver ``_33399_/Y`` at 356.8
ps, where the flat check had found 365 ps at the lane's first buffer. The
top's implementation constraints now set the limit on every pin.

Setup through hold swaps. On T17's extracted wires, the repair stage with a
guard on the setup slack through each swapped cell kept four of the seven
buffers on the ``iss_op_i[37]`` path in SLVT (2,103 hold swaps in place of
2,118); the design's worst setup in the stage stayed at -22.4 ps.

The lane is unchanged
---------------------

The shared scripts changed only in branches that the lane does not take
(the nested trim and the scan links are off unless the top asks for them),
and in the hold round of the repair on extracted wires. Each lane stage
whose script changed was run again on L16's databases with the new scripts
in a session of its own: the tree (``4_1_cts.odb``), the global route
(``5_1_global_route.odb``) and the repair on extracted wires
(``5_4_eco.odb``) are byte for byte those of L16, so the lane's later
stages, views and sign-off stand.

Run T18
-------

T18 is ``make kelso_vfu-handoff`` at 3e0da2d on L16's views, from synthesis
to GDS in 1 h 55 min (detailed routing 1 h 13 min on fourteen threads). The
new slew limit changes the first repair, so the placement is not T17's.

.. list-table::
   :header-rows: 1

   * - Stage
     - T17
     - T18
   * - tree stage: top registers, mean and latest (ps)
     - 495.5, 557.9
     - 470.8, 509.5
   * - global route and repair: setup WNS, TNS (ps)
     - -49.0, -591.9
     - -37.2, -703.8
   * - global route: hold (ps), overflow
     - +9.4, 0
     - +9.3, 0
   * - global route: repeaters on long wires, scan link buffers
     - 2, none
     - 5, 177 on 94 links
   * - detailed route: violations after the last iteration
     - 0
     - 0
   * - repair on extracted wires: hold swaps, setup WNS, hold WNS (ps)
     - 2,131, -22.4, -12.1
     - 341, -27.1, +2.5
   * - 6_final: top registers, mean and latest (ps)
     - 517.7, 592.1
     - 480.6, 516.7

The stage's setup figures include the flow's 100 ps on lane pins: the worst
path at 6_final runs from lane 3 back into lane 3 (-27.1 ps, about +38 ps
with the specification's 35 ps). The global route's worst path without the
extra uncertainty was ``st_ready_i`` into ``st_data_o[76]`` at -26.1 ps; it
goes through a buffer that drives 51 of the store data registers' enables
over the north strip (64.6 fF), and the repair on extracted wires left it
at +1.7 ps with every cell SLVT.

Sign-off of T18 (``signoff run signoff/kelso_vfu.toml -j 8 --record``, in
full with DRC, 30 minutes on eight threads) met every timing item in every
mode and corner, and port-register skew, for the first time on a top built
from the checkout::

    pass setup/func/SS: 0.001428 ns (at least 0), st_ready_i to st_data_o[76]$_DFFE_PP_/D
    pass hold/func/FF: 0.003178 ns (at least 0), st_data_o[195]$_DFFE_PP_/QN to st_data_o[196]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk: 0.034818 ns (at most 0.0588), st_data_o[18]$_DFFE_PP_/CLK at 0.4815, mean 0.4467; 0 of 990 port registers over
    fail slew/func/TT: 61.477 ps (at most 60), u_load_buffer.g_macro[0].u_sram.write_data_i[1]$_DFFE_PP_/CLK; 1 of 3092 pins over

Its verdict was ``SIGNOFF FAIL kelso_vfu (not signed off): 27 passed;
failed: slack; open: clocks``. T17's pending rows were still in place:
sign-off fails a pending row under which nothing fails (``slack``), and the
new clock slew miss fell under T17's row for ``clocks``, which named port
skew. The
load buffer's write data net (``_18452_``) was not split again at the tree
stage in T18, since its widest leaf was under 60 um, and one leaf buffer
(BUFx8, LVT) drives 20 registers with 72.4 ps of slew at SS.

The project's checks on L16 and T18:

.. list-table::
   :header-rows: 1

   * - Check
     - T17
     - T18
   * - flat timing
     - FAIL: setup -5.9 ps, hold -15.6 ps, one pin 45.0 ps over its slew
       limit
     - FAIL: setup -0.6 ps at SS in func and -1.5 ps in capture, one
       endpoint (``st_ready_i`` into ``st_data_o[76]``); hold +3.2 ps at FF
       in every mode; no pin over its slew limit
   * - clock insertion
     - FAIL: core 592.1 ps, skew 137.3 ps
     - pass: core 517.4 ps, skew 64.0 ps; AXI 484.0 ps, skew 17.0 ps; means
       1.8 ps apart
   * - power ratios
     - pass: 11.3%, 22.7%
     - pass: idle 11.5%, scalar 22.6%
   * - cell targets
     - pass: 99.0% gated, SLVT 17.8%
     - pass: 99.0% gated (14,632 of 14,780), SLVT 18.5% (24,890 of 134,540)
   * - IR sum at 1.25 times full load
     - pass: 1.13% (VDD), 1.17% (VSS)
     - pass: 1.13% (VDD), 1.18% (VSS)
   * - scan shift, four-state reset
     - pass
     - pass

The flat timer reads the top's own input path 3.9 ps worse than the stage
(+2.4 ps in a session of the stage's kind on T18's final database). Two
changes to the repair on extracted wires follow (7ab8151): the step that
slows the leaf buffer of a failing register now takes registers under 10 ps
of setup, and a leaf buffer with a register clock pin over 65 ps at SS goes
to SLVT, under the same setup and hold guard. At SS the pins read about
1.18 times their TT slew (72.4 against 61.5 ps on the pin above).

Run T19
-------

T19 is T18's routed database from the repair on extracted wires on, with
the flow of 7ab8151 (``make kelso_vfu-handoff``, 6 minutes). The stage
read::

    ECO leaf clkbuf_leaf_4__18453_ kept as R, its failing registers at 14.5 ps, setup WNS -27.1 ps, hold WNS 2.5 ps
    ECO clock slew: clkbuf_leaf_12__18452_ to SLVT, setup WNS -27.1 ps, hold WNS 2.5 ps
    ECO clock slew: clkbuf_leaf_13__18458_ to SLVT, setup WNS -27.1 ps, hold WNS 2.5 ps

Sign-off of T19 (full with DRC, 35 minutes on eight threads) gave SIGNOFF
PASS with 29 checks, after the pending rows of T17's top misses were taken
out::

    pass setup/func/SS: 0.009716 ns (at least 0), st_ready_i to st_data_o[68]$_DFFE_PP_/D
    pass hold/func/SS: 0.00254 ns (at least 0), u_sequencer.lx_valid_q[1]$_SDFF_PN0_/QN to u_sequencer.lx_elem_q[8]$_DFFE_PP_/SI
    pass hold/func/FF: 0.003178 ns (at least 0), st_data_o[195]$_DFFE_PP_/QN to st_data_o[196]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk: 0.034822 ns (at most 0.0588), st_data_o[18]$_DFFE_PP_/CLK at 0.4814, mean 0.4466; 0 of 990 port registers over
    pass slew/func/TT: 59.431 ps (at most 60), u_load_buffer.g_macro[0].u_sram.write_data_i[1]$_DFFE_PP_/CLK; 0 of 3092 pins over
    pass ir drop/VSS: 0.66413 % (at most 1.8), 4.18 mV at u_load_buffer.g_macro[3].u_sram.u_macro (304.38, 153.792)
    SIGNOFF PASS kelso_vfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC deck ran on 106 of the die's 527 windows, as the command draws
them; 86,014 markers lie in the 17 rules that stock blocks break too, which
it does not judge. Power is 68.5 mW with 292,611 um of wire.

The project's checks on L16 and T19 all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - T19
   * - flat timing
     - pass: setup +7.7 ps at SS in func and +7.4 ps in capture (worst
       ``st_ready_i`` into ``st_data_o[68]``), hold +3.2 ps at FF in every
       mode, no pin over its slew limit (least slack 38.6 ps)
   * - clock insertion
     - pass: core 517.4 ps, skew 64.0 ps (top registers 453.3 to 516.7
       ps, lanes 455.6 to 517.4 ps); AXI 484.0 ps, skew 17.0 ps; means 1.8
       ps apart
   * - power ratios
     - pass: idle 11.5% (4.479 of 39.081 mW), scalar 22.6% (8.848 mW)
   * - cell targets
     - pass: 99.0% of flops gated (14,632 of 14,780), SLVT 18.5% (24,892 of
       134,540 cells)
   * - IR sum
     - pass: 0.91% (VDD) and 0.94% (VSS) at full load, 1.13% and 1.18% at
       1.25 times against 3%
   * - scan shift
     - pass: all 74 chains give their pattern back
   * - reset, four-state
     - pass: no control output unknown after reset

What is thin or was not run:

- Three margins are small: clock slew 59.4 ps at TT against 60, hold
  +2.5 ps at SS and +3.2 ps at FF on scan links, and setup +9.7 ps on the
  store data enables from ``st_ready_i``.
- The lane was not rebuilt in this pass; L16's databases, views and
  sign-off stand, as the section above shows.
- ``make signoff`` has not been run in one piece from a clean checkout at
  7ab8151. T19 comes from T18, made from synthesis in a build folder that
  held L16, and from T18's routed database again from the repair stage on.
  The flow has repeated exactly at a fixed thread count before (L16
  against L15), so a clean build should give T19's database, but that run
  has not been made.
