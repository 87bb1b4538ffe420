Third pass: top floorplan, grid and tree fixes, repair margins
==============================================================

This record covers run T9 of the top, which takes the misses of T8 into the
floorplan, power grid, tree and repair stages, and runs L10 and L11 of the
lane, which redo only its repair stage on the extracted wires of L9. The RTL
is unchanged (196da9f for the lane, ab837b6 for the top). Runs use eight
threads for the top and four for the lane.

Top changes, run T9
-------------------

Each change answers a miss of the sign-off run of T8.

.. list-table::
   :header-rows: 1

   * - Miss in T8
     - Cause
     - Change (flow of 3435893)
   * - electrical: 7.95 ns slew at 16 flop inputs, 0.92 ns at four clock
       gates' test enables
     - synthesis left one tie cell for each constant, and one TIEHIx1 drove
       270 pins across the die
     - ``repair_tie_fanout`` gives every load a tie cell of its own (268
       tie-high and 116 tie-low cells), after the grid's check in the power
       grid stage, which counts the unplaced new cells as unconnected
   * - clocks: 118.6 ps of clock slew at TT at the divider register
     - one BUFx8 half way along 145 um of wire from the trunk root to the
       register at the west edge
     - two BUFx8, a third and two thirds of the way
   * - drc: six M4.S.2 markers at three west-edge pins
     - the pins ran 0.240 um into the die and ended 8 nm from the M4 pads
       (0.248 um) of the M2 to M5 via stacks under the first M5 strap
     - west pins 0.200 um long, 48 nm clear of the pads
   * - ir: 1.877% (VDD) and 2.155% (VSS) against the top's share of 1.8%
     - one M8 and one M9 strap for each net a bump pitch left 49 um of 1.6
       um strap between the last VSS strap and the east edge, where the drop
       peaked (13.6 mV)
     - M8 and M9 straps of 1.8 um (the deck allows 2 um at most), seven to
       a bump pitch for each net, and sign-off fed at the bumps as the
       specification states: VSS and VDD bumps on 50 um grids offset by 25
       um, a 16 um pad each, nine feed points on the M9 straps under each
       pad, written by the grid stage into the sign-off configuration
   * - flat timing: -79.5 ps into lane 3
     - 190 ps of wire from a BUFx6f into lane 3's input buffer, and about
       66 ps that the lanes' views read better than the flat design
     - repeaters every 100 um at most (``MAX_WIRE_LENGTH``) and 100 ps of
       setup uncertainty, in implementation only, on paths captured at the
       lanes' clock pins
   * - slack: hold -4.5 ps at SS on three scan inputs
     - the repair on extracted wires repaired hold at FF only
     - hold repaired at both corners

Lane repair margins, runs L10 and L11
-------------------------------------

The repair stage on extracted wires (``flow/scripts/eco.tcl``) passed its
margins to ``find_timing_paths -slack_max`` converted to seconds, although
the command takes them in the SDC's unit. Its bounds were therefore close
to zero, which is why L9 stopped at +1.1 ps in this stage and -2.4 ps at
sign-off. With the margins in picoseconds the hold loop found 30 paths in
place of one, and the first swap invalidated the paths found before it::

    Signal 11 received
     2# sta::Properties::getProperty(sta::Path*, ...)

Each round now names the cells of all its paths before the first swap.

L10 ran the corrected stage with a setup margin of 5 ps on the lane's
extracted wires of L9. It reached +6.2 ps, yet sign-off read the same
-2.4 ps as before, on the same path from ``op_word_i[45]`` into
``u_pending.pending_q[59]``. Six cells on that path were still RVT, so the
stage had not seen the path within its margin. In sign-off's session the
constraints' ``at_mean_arrival`` counts the port budget of 580 ps from the
clock of ``g_pipe[0].g_tagged.u_pipe.m4_tag[12]`` (379.2 ps), and the path
read 8.6 ps worse than in the stage. L11 sets the margin to 12 ps for the
lane (``ECO_SETUP_MARGIN``), and 20 ps for the top, where sign-off read
``st_ready_i`` 14.2 ps worse than the stage in T8::

    5_4_eco_before: setup WNS -9.9 ps, TNS -28.6 ps, hold WNS -14.0 ps
    ECO setup round 0: 62 paths, 228 cells to SLVT, setup WNS -0.7 ps, hold WNS -14.0 ps
    ECO setup round 3: 1 paths, 8 cells to SLVT, setup WNS 12.7 ps, hold WNS -14.0 ps
    ECO hold round 0: 40 paths, 23 buffers to RVT, setup WNS 12.7 ps, hold WNS -2.7 ps
    ECO: 276 cells swapped in place

Sign-off of L11 passed setup (+3.7 ps) and left hold at -1.3 ps at FF on
the path from ``scan_in[2]`` into ``u_pending.pending_q[98]/SI``, whose
three buffers were already RVT. In L12 the stage tries the capturing
register of such a path in the other flavours and keeps the one that gives
the endpoint the most hold slack, as long as setup keeps its margin and no
other hold path gets worse. The register went from LVT to RVT::

    ECO hold at u_pending.pending_q[98]$_SDFFE_PN0P_/SI: register u_pending.pending_q[98]$_SDFFE_PN0P_ kept as R, slack 0.1 ps
    5_4_eco: setup WNS 12.7 ps, TNS 0.0 ps, hold WNS 0.1 ps

A repair with buffers and routing of the changed nets was tried again on a
copy of the lane's database. With a full global route ahead of the
incremental one (without it, ``repair_timing`` stopped on RSZ-0074 or
crashed), it inserted 28 hold buffers and resized one cell, and cleared the
wires of 369 nets around them. Detailed routing then ran its first
iteration over the whole lane, 35 minutes on four threads, and left 1,679
violations (292 shorts on M3, 204 spacing markers on M2), so it was
stopped. That stage is not part of the flow.

Run T9 from floorplan to GDS
----------------------------

The top was run again from its floorplan on the synthesized netlist of T8,
on the lane's views of L9 up to routing and of L11 from the repair stage
on. The floorplan, grid and placement stages ran on the flow of 3435893,
the repair stage on that of 00dea69.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core clock insertion (ps)
   * - detailed placement
     - +5.6
     - 0
     - not judged
     -
     -
     -
   * - tree and repair
     - -6.9
     - -6.9
     - +7.3
     -
     -
     - 197.2 to 540.2, mean 486.9
   * - global route before repair
     - -259.3
     - -55,541
     - -84.3
     - 0
     -
     -
   * - global route and repair
     - -49.2
     - -851
     - +9.3
     - 0
     -
     - 215.6 to 660.2, mean 521.6
   * - detailed route (2 h 24 min)
     -
     -
     -
     -
     - 0
     -
   * - repair on extracted wires, final
     - -28.7
     - -46.8
     - +2.9
     -
     -
     - 195.2 to 581.8, mean 493.9

The setup figures of the flow include the 100 ps of uncertainty on paths
into the lanes. The worst path at the end, from ``u_lane3/xb_ready_o`` into
``u_lane2/xb_valid_i``, has +36.3 ps with the specification's 35 ps. The
repair on extracted wires swapped 554 cells to SLVT for setup and 164
buffers to RVT for hold (hold -0.3 to +2.9 ps). Detailed routing went
through 8,202, 1,312, 860, 47, 40, 40 and 0 violations, for 301,507 um of
wire and 300,538 vias, and no net broke an antenna rule. The placed design
holds 35,791 um2 of cells (69% of the rows).

The insertion of 660.2 ps at global route is that of
``u_store_path.spare_q``. The tree builder gave the 20 registers on the
leaf ``clkbuf_leaf_13__18458_`` a span of 256 um along the north strip,
and that leaf's BUFx8 drove 69 fF, with 415 ps of slew at the registers
and 126 ps of wire delay at global route. The extracted wires of the final
database put that register at 581.8 ps.

A trial (T10) cut every leaf wider than 50 um into spans of 50 um after
the tree, with a copy of the leaf buffer at each span's centre, on the
placed database of T9 and four threads. It cut 21 leaves. Hold repair after
the tree then stopped short (RSZ-0064, hold -37.5 ps, 155 buffers in place
of 5,828), with the store path's spare registers clocked 90 ps after their
launching registers at FF, and global route ended with setup unrepaired
(RSZ-0062). The trial was stopped and the change is not in the flow.

Sign-off of T9 and the project's checks
---------------------------------------

The lane's run L12 gave SIGNOFF PASS (27 checks) before the top's run,
which read the lane's views of L12 and ran in full, DRC included (106 of
527 windows). The top's ir, drc and levels checks failed only on pending
rows that nothing failed under any more. Lines from the sign-off log::

    FAIL  slack: setup/func/SS -0.009412 ns, iss_op_i[0] to inferred_clock_gate_86/ENA; 6 of 7424 endpoints miss
    FAIL  slack: hold/func/FF -0.000866 ns, core_read_data[24]$_SDFFCE_PN0N_/QN to s_axi_rdata[24]$_SDFFCE_PP0P_/D
    fail slew/func/TT: 324.1 ps (at most 60), u_store_path.spare_q[6]$_DFFE_PP_/CLK; 53 of 3092 pins over
    fail port_skew/func/SS/core_clk: 0.063816 ns (at most 0.0588), st_tag_o[6]$_DFFE_PP_/CLK at 0.5228, mean 0.459
    note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 216 points of power.sources

.. list-table::
   :header-rows: 1

   * - Figure
     - T8 (L9 lane)
     - T9 (L12 lane)
   * - lane sign-off
     - open: setup -2.4 ps, hold -1.3 ps
     - SIGNOFF PASS (setup +3.7 ps, hold +1.2 ps)
   * - top setup, hold on the lane's views
     - -13.5 ps, -4.5 ps (SS)
     - -9.4 ps, -0.9 ps (FF)
   * - top electrical
     - 7.95 ns at 16 pins of one tie cell
     - 340 ps at SS at 8 clock pins of one leaf (limit 320 ps)
   * - top clock slew at TT
     - 118.6 ps at the divider register
     - 324.1 ps at the store path's spare registers
   * - top IR drop (VDD, VSS)
     - 1.877%, 2.155% (fed over six M9 straps)
     - 0.66%, 0.68% (fed at the bumps)
   * - IR sum at 1.25 times full load
     - 3.04% (VSS)
     - 1.20% (VSS)
   * - top DRC markers judged
     - 6 (M4.S.2)
     - 0
   * - flat setup, hold
     - -79.5 ps, +2.1 ps
     - +3.3 ps, -0.9 ps
   * - flat core clock insertion, skew
     - 514.1 ps, 72.9 ps
     - 581.8 ps, 128.1 ps
   * - idle, scalar power share
     - 11.1%, 22.2%
     - 11.7%, 22.6%
   * - SLVT share, gated flops
     - 18.0%, 99.0%
     - 19.6%, 99.0%

Scan shift through all 74 chains and the four-state reset check pass on
both final netlists. The flat run shows that the repeaters and the extra
uncertainty took the paths into lane 3 from -79.5 to +16 ps; the worst flat
setup path is now the clock-gate enable that the top misses as well.

Two regressions come from the tree. In T8 no clock pin had more slew than
the divider register's 118.6 ps, and the flat skew was 72.9 ps. In T9 the
leaf of the store path's spare registers spans 256 um, which fails clock
slew, the core clock's flat skew and the port-register skew. The hold path from
``core_read_data[24]`` to ``s_axi_rdata[24]`` crosses from ``core_clk`` to
``axi_clk``, which implementation leaves to sign-off because the two-corner
session reads it 190 ps too pessimistic, so no stage repaired it. Both need
the next pass: a tree that keeps each leaf within a cluster's diameter, and
hold between the clocks judged in a one-corner session of the repair stage.
The sign-off command and every project check ran on the final databases
of both levels.
