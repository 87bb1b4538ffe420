Fifth pass: a long wire into lane 3, and a rebuild from the checkout
====================================================================

This record covers the flat setup miss of run T14, the trial T15 that did
not remove it, run T16 that was stopped in detailed routing when its machine
was restarted, and runs L16 and T17, which rebuild both levels from a clean
checkout with repeaters on long top nets. The RTL is unchanged (196da9f for
the lane, ab837b6 for the top).

The flat miss of T14
--------------------

The project's flat timing check (both levels' final netlists and SPEF
linked in one timer, at SS and FF) read T14 at -2.9 ps of setup on six
endpoints, from ``u_sequencer.head_vl[2]`` into
``u_lane3/u_pending.pending_q[65]``. The top's sign-off, which reads the
lane through its timing view, found the same path met.

The path leaves the top through net ``net2695``: the buffer ``place2696``
(BUFx16f, SLVT, at 43.8, 127.6 um) drives ``u_lane3/op_valid_i`` (262.2,
124.9 um) alone, 221 um from pin to pin. The global route took M2 for 50 um
of it. In the flat timer the wire adds 139 ps and leaves 418 to 422 ps of
slew at the lane's first buffer, ``u_lane3/input1622/A`` (BUFx2, 87 ps). The
lane's timing view gives ``op_valid_i`` a setup time (110.9 ps rising at
SS) that does not depend on the input slew, so the top's repair stage read
the path at +14.0 ps, with its 100 ps of extra uncertainty on lane pins, and
sign-off read it met. The top's electrical check does not see the slew
either, since the view sets no slew limit on lane inputs.

Where the long wire came from: the longest net, driver to farthest sink,
is 127.9 um at detailed placement (a wire buffer). After the tree's repair
(``4_2_cts_repair``) ``net2695`` is 221.1 um, and after global route a
second net, ``net2736`` (``place2737``, four sinks, two of them far),
reaches 140.2 um. Both stages run ``repair_design`` with the 100 um wire
limit and then ``repair_timing``, whose buffer removal took out 6 and 15
buffers, and nothing checked the wire length after it.

The flat timing check now also judges slew against the libraries' limits
(c389ca9). On T14 at SS in func it reads one pin over its limit, 422.1 ps
against 320 ps at ``u_lane3/input1622/A`` (slack -102.1 ps). Its self-test
runs the same netlists with a 20 ps limit in the SDC and sees the check
fail.

Trial T15: more paths for the repair on extracted wires
-------------------------------------------------------

T15 repeated T14's repair on extracted wires with 20 paths to each endpoint
(``-unique_paths_to_endpoint``) in place of one. It swapped 901 cells in
place of 852 and left the stage at -7.6 ps and +0.1 ps in its own reading,
and none of the six lane-side cells of the path was swapped. The timer's
path search to ``u_lane3/op_valid_i`` listed the ``op_ready_o`` and
``load_vd`` paths but not the one from ``head_vl[2]``, which
``report_checks -from -through`` reads at +14.0 ps; the pin slack at the
driver's output reads 26.1 ps. A search from each start point finds the
path but took 93 s per endpoint. A swap of threshold flavours cannot make up
139 ps of wire, so T15 was dropped and the cause was fixed at global route.

A new buffer on the routed top and detailed routing of the changed nets in
a fresh session did not stay incremental: the router started over on the
whole design (10% in 5 minutes) and was stopped. OpenROAD's router is
incremental only within the session of an earlier ``detailed_route``.

Repeaters on long wires
-----------------------

The global route stage now ends its repair with a pass over every signal
net (``flow/scripts/long_wires.tcl``): a net whose driver is more than 1.2
times the wire limit (120 um at the top) from a sink gets
ceil(reach / limit) - 1 BUFx6f repeaters (SLVT), evenly on the line from the
driver to the centroid of its sinks beyond the limit, the farthest driving
those sinks and each nearer one the repeater after it. They are placed
before the stage's legalization and incremental global route. The lane has
no wire limit and is not changed by it.

T16 applied it to T14's tree (4_2_cts_repair) on the flow of c389ca9:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS (ps, flow)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - T14
     - -45.8
     - -155.0
     - +9.7
     - 0
   * - T16, with repeaters
     - -12.2
     - -41.1
     - +9.7
     - 0

It put three repeaters in, ``long_wire12170`` on ``net2736`` (at 145.8,
127.3 um, for two sinks) and ``long_wire12171`` and ``long_wire12172`` on
``net2695`` (116.6, 126.7 and 189.4, 125.8 um), moved none more than 9.0 um
in legalization and rerouted 4,185 nets. The worst path at its global route
went from ``u_sequencer.head_op[2]`` into ``u_lane3/op_word_i[5]``, about
+52.8 ps against the specification's uncertainty. Its detailed routing went
like T14's (7,910, 1,108 and 843 violations after the first three
iterations) and was cut off after 2 h 14 min, with the machine; its build
folder and logs were lost with it, so these figures stand only as read
during that run.

Rebuild of the lane, run L16
----------------------------

The machine that held the build folders of L15 and T14 was replaced, so
both levels were built again from the checkout at 9500dfc into an empty
build folder. ``make vfu_lane-handoff`` took the lane from its RTL to GDS
and hand-off views in 1 h 57 min (13:13 to 15:10), detailed routing 78
minutes of it on eight threads with no violation left after the fifth
iteration. Every stage figure matched the earlier runs: 4.4 ps of setup and
-9.8 ps of hold at global route as in L8, -11.2 ps of setup before the
repair on extracted wires as in L8's final database, and +16.4 ps after it
as in L15. The routed layout picture drawn from L16's final database is
byte for byte the picture of L12 in ``pictures/``.

Sign-off of L16 (``signoff run signoff/vfu_lane.toml -j 6 --record``) gave
SIGNOFF PASS with 27 checks, and its 29 recorded figures in
``signoff.csv`` are those of L15 unchanged: setup +16.4 ps at SS, hold
+1.5 ps at FF, 14.702 mW, 25,799 synthesized cells.

Rebuild of the top, run T17
---------------------------

``make kelso_vfu-handoff`` then built the top at 9500dfc on the views of
L16, from its RTL to GDS and hand-off views in 2 h 20 min (15:10 to
17:30). Detailed routing took 1 h 28 min on fourteen threads, 13
iterations, and left no violation (297,372 um of wire, 290,756 vias).
Stage figures, with the flow's 100 ps of uncertainty on lane pins:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - detailed placement
     - +4.5
     - 0
     - -3.8
   * - tree and its repair
     - +0.9
     - 0
     - +9.8
   * - global route before repair
     - -173.9
     - -28,728.8
     - -37.6
   * - global route, repair and repeaters (overflow 0)
     - -49.0
     - -591.9
     - +9.4
   * - extracted, before repair
     - -35.5
     - -589.5
     - -14.1
   * - repair on extracted wires, final
     - -22.4
     - -77.0
     - -12.1

The long-wire pass found one net, ``net2671`` (220.8 um, from the trunk
buffer ``place2672`` to ``u_lane3/op_valid_i``), the same connection as
T14's ``net2695``, and put two repeaters on it, moved at most 6.8 um in
legalization. At global route the two repeater stages read 43.9 and 81.8
ps, each with the wire before it, the last wire 23.2 ps, and the slew at
the lane pin 78.7 ps.

T17 is not T14 rebuilt. T14's placement was T9's, which was synthesized
and placed on the views of an earlier lane run; T12 to T14 redid only the
tree and what follows, on the views of L15. A build from the checkout
synthesizes and places the top on the views of L16 (equal to L15), so its
placement and tree differ from T14's, and the repair settings tuned on
T12 did not close it.

Sign-off of T17 (``signoff run signoff/kelso_vfu.toml -j 8 --record``,
in full with DRC, 38 minutes on eight threads) ended SIGNOFF FAIL on
``slack`` and ``clocks``; the 27 other checks passed, DRC among them (106
of the die's 527 windows), with 68.4 mW of power and 297,372 um of wire.
Its misses::

    slack   setup/func/SS: -0.014462 ns, iss_op_i[37] to inferred_clock_gate_80/ENA;
            8 of 7424 endpoints miss (capture alike)
            hold/func/FF: -0.01211 ns, u_store_path.spare_q[196]$_DFFE_PP_/QN to
            u_load_buffer.g_macro[2].u_sram.write_data_i[42]$_DFFE_PP_/SI;
            6 of 7424 endpoints miss (also -0.00162 ns at SS and -0.007049 ns
            at TT, and in shift and capture alike)
    clocks  port_skew/func/SS/core_clk: 0.071139 ns (at most 0.0588),
            u_sequencer.queue_op_q[163]$_DFFE_PP_/CLK at 0.5529, mean 0.4817;
            48 of 988 port registers over (capture alike)

What the reports show of the causes:

- The setup miss is an input port path into a clock gate's enable. Seven
  hold buffers from the global route stage's hold repair sit on it, and
  the gate's clock arrives at 389.3 ps, 131.5 ps before the 520.8 ps from
  which the port's budget counts. The hold round of the repair on extracted
  wires swapped all seven from SLVT to RVT (2,131 hold swaps in all, in
  ``5_4_eco_swaps.rpt``), which made them about 200 ps at SS. That round
  undoes a swap only when the design's worst setup falls below the lower of
  its value before and the margin, and the worst was a path from lane 3
  back into lane 3 at -22.4 ps with the flow's 100 ps on lane pins, so a
  swap that took this path below zero was kept. None of the path's cells
  was swapped for setup. A guard on the setup slack through the swapped
  cell itself would have kept them.
- The hold miss is a direct scan connection from a store path spare
  register to a load buffer register, 39.3 ps apart in clock arrival at
  FF. With no logic between them, a threshold swap in place has nothing to
  slow; the repair stage kept both registers in their flavours.
- The port skew comes from late top leaves: the top's registers span 480.7
  to 592.1 ps, where the lanes' span 454.8 to 510.1 ps.

The project's checks on L16 and T17 (``checks`` in ``make signoff``, run
one after another beside sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - FAIL: setup -5.9 ps at SS in func and capture (11 endpoints, from
       ``load_vd[1]`` into ``u_lane3/u_pending.pending_q[6]``); hold -13.4 ps
       at FF in func, -15.6 ps in capture and shift (127 endpoints, from
       ``ld_data_i[115]`` into the load buffer); ``u_lane1/hold2187/A`` 45.0
       ps over its slew limit. That pin is on ``u_lane1/lw_mask_i[1]``, which
       a NOR2x1 drives over 72 um, under the wire limit; the lane's views set
       no slew limit on lane inputs, so neither the top's repair nor its
       electrical check sees it
   * - clock insertion
     - FAIL on core skew: core 592.1 ps, skew 137.3 ps; AXI 483.6 ps, skew
       14.7 ps; lane and top register means 6.3 ps apart
   * - power ratios
     - pass: idle 11.3% (4.389 of 38.866 mW), scalar 22.7% (8.838 mW)
   * - cell targets
     - pass: 99.0% of flops gated (14,632 of 14,780), SLVT 17.8% (23,917 of
       134,377 cells)
   * - IR sum
     - pass: top 0.6135% (VDD) and 0.6587% (VSS), lane 0.2937% and
       0.2803%; 1.13% and 1.17% at 1.25 times full load against 3%
   * - scan shift
     - pass: all 74 chains give their pattern back
   * - reset, four-state
     - pass: no control output unknown after reset

Next steps that these results point to: a setup guard on each hold swap
of the repair on extracted wires, through the swapped cell; a slew limit
on the lane's input pins in its views (or in the top's constraints) so
that the top repairs the edges into the lanes; hold repair with buffers on the routed top in
the session of its detailed routing, where the router stays incremental;
and the top's late leaves against the port registers' skew.
