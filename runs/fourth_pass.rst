Fourth pass: clock leaves, repair reference and hold between the clocks
=======================================================================

This record covers runs T11 and T12 of the top, which rebuild its clock tree
and everything after it, and runs L13 to L15 of the lane, which redo only
its repair stage on the extracted wires of L9. The RTL is unchanged (196da9f
for the lane, ab837b6 for the top). Runs use eight threads for the top and
four for the lane.

Clock leaves of the store path, runs T11 and T12
------------------------------------------------

In T9 the store path's spare registers had a leaf 256 um wide, with 324 ps
of clock slew at TT. The tree builder's log shows that it kept to the
cluster size but not to the diameter::

    [INFO CTS-0028]  Total number of sinks: 279.
    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 40.0 um.
    [INFO CTS-0204] A clustering solution was found from clustering size of 20 and clustering diameter of 40.

The three gated nets of the store path each clock 256 to 279 registers in
a strip along the north edge, 285 um long and 29 um high. In the tree
builder's source that we read (``SinkClustering::normalizePoints``), the
sink region is scaled to a unit square and the diameter is divided by the
shorter side, so on such a strip a cluster may run along its whole length.
The database of T9 agrees: 14 leaves for 279 registers, the widest 263 um
(width plus height), and leaves of 110 um on the other two nets. The tree
builder's own clock-net repair then put two repeaters on those leaves, one
of which drove eight port registers 50 to 100 um away (``st_tag_o[6]``,
190 ps of slew at TT in T9, and 63.8 ps of port skew).

The tree stage of the top now takes each such net's leaves apart after the
tree is built: the repeaters on them are removed, the registers are split
among the same leaf buffers by recursive bisection along the longer side,
and each buffer moves to the centre of its group. A net is redone only
when its widest leaf exceeds 1.5 times the cluster diameter and the split
shrinks it by a quarter at least, so the core clock's own leaves, whose
sinks lie across the die, stay as built. The count of leaves is kept, so
the branches above keep their loads. Cutting leaves into more buffers had
upset hold repair in T10.

T11 ran the split without taking the repeaters off. Its leaves shrank, but
the repeater moved with its leaf buffer and still drove the eight
registers, the latest at 624.8 ps at global route. T12 removes them::

    CTS: _18453_, 278 registers on 14 leaves, widest leaf 266.2 um, now 64.1 um
    CTS: _18458_, 279 registers on 14 leaves, widest leaf 263.1 um, now 63.7 um
    CTS: _18452_, 256 registers on 13 leaves, widest leaf 114.1 um, now 72.5 um
    CTS: 2 repeaters taken off the leaves

.. list-table::
   :header-rows: 1

   * - Stage
     - T9
     - T11
     - T12
   * - tree and repair: setup, hold (ps)
     - -6.9, +7.3
     - +3.5, +9.8
     - +3.2, +7.1
   * - global route and repair: setup WNS, TNS (ps)
     - -49.2, -851
     - -38.6, -130.2
     - -45.8, -155.0
   * - global route: hold (ps), overflow
     - +9.3, 0
     - -0.8, 0
     - +9.7, 0
   * - global route: core register insertion (ps)
     - 215.6 to 660.2, mean 521.6
     - 229.3 to 624.8, mean 497.0
     - 227.1 to 555.9, mean 512.8

The setup figures of the flow include the 100 ps of extra uncertainty on
paths into the lanes. At global route the worst path of T12 runs from
``u_sequencer.head_op[2]`` into lane 3, which leaves about +54 ps with the
specification's 35 ps. The earliest register in each row is the divider
register, which the plan clocks from the trunk.

Reference register of the port budgets
--------------------------------------

The sign-off constraints count each port's budget from the register whose
clock arrival is nearest the mean, chosen when the SDC is read. The repair
stage read the SDC before the extracted wires, and sign-off after them. On
the repaired database of T9, in one slow-corner session each::

    SDC first:  reference core_read_data[17], iss_op_i[0] at 945.3 ps, slack +7.8 ps
    SPEF first: reference u_store_path.spare_q[154], iss_op_i[0] at 962.6 ps, slack -9.4 ps

Sign-off took the second (-9.4 ps), so the stage read the path 17.3 ps
better than sign-off and left it alone. The same difference is the likely
cause of L12's sign-off reading setup 9.0 ps worse than its stage. The
repair stage now reads the parasitics first (``load_stage`` with a SPEF),
and in L15 below the stage and sign-off agree on setup to 0.1 ps.

Lane repair, runs L13 to L15
----------------------------

L13 ran the repair stage with the new order on the lane's L9 database. It
read more paths within the margin (133 in its first round, against 62 in
L11), made 478 cells SLVT and left hold at -0.7 ps::

    ECO hold at u_pending.pending_q[26]$_SDFFE_PN0P_/SI: register u_pending.pending_q[26]$_SDFFE_PN0P_ kept as L, slack -0.7 ps

The path is a scan shift from ``u_pending.pending_q[30]``, which a setup
round had made SLVT, straight into its neighbour's scan input, with no
buffer to slow it. L14 swapped such cells and undid the swap where hold
through the cell fell below the margin. The session's timing was then
wrong (setup -1,097.7 ps in the stage, +16.4 ps on the same database in a
new session), so the run was stopped. L15 passes over, before any swap, a
cell with a hold path through it within twice the hold margin (40 cells),
and the final hold step tries the launching register after the capturing
one::

    5_4_eco_before: setup WNS -11.2 ps, TNS -172.2 ps, hold WNS -13.6 ps
    ECO setup round 3: 1 paths, 8 cells to SLVT, setup WNS 16.4 ps, hold WNS -13.7 ps
    ECO setup: 40 cells passed over for hold
    ECO hold round 0: 25 paths, 22 buffers to RVT, setup WNS 16.4 ps, hold WNS -2.4 ps
    ECO hold at u_pending.pending_q[98]$_SDFFE_PN0P_/SI: register u_pending.pending_q[98]$_SDFFE_PN0P_ kept as R, slack 0.4 ps
    5_4_eco: setup WNS 16.4 ps, TNS 0.0 ps, hold WNS 0.4 ps

Sign-off of L15 (full run, recorded) gave SIGNOFF PASS with 27 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - L12
     - L15
   * - stage setup, hold (ps)
     - +12.7, +0.1
     - +16.4, +0.4
   * - sign-off setup at SS, hold at FF (ps)
     - +3.7, +1.2
     - +16.4, +1.5
   * - cells swapped
     - 277
     - 489
   * - power (mW)
     - 14.68
     - 14.70

Hold between the two clocks
---------------------------

The flow leaves hold between ``core_clk`` and ``axi_clk`` out, since with
both corners loaded the AXI clock takes the slow corner's latency up to
its divider. A new stage after the repair (``flow/scripts/eco_clocks.tcl``)
loads the fast corner alone, as sign-off does, and tries each cell of a
crossing path under the hold margin, from the launching register to the
capturing one, in the other flavours. It keeps a swap only where the cell's
outputs keep 500 ps of setup slack at FF, since the slow corner is out of
sight there. On the repaired database of T9 it read sign-off's miss to the
picosecond and cleared it::

    ECO clocks: 7 crossing endpoints under 10.0 ps, hold WNS -0.9 ps
    ECO clocks at s_axi_rdata[24]$_SDFFCE_PP0P_/D: slack 10.4 ps
    ECO clocks: 10 cells swapped in place, 0 crossing endpoints still under 0 ps, hold WNS 2.9 ps

Detailed routing and repair of the top, runs T12 and T13
--------------------------------------------------------

T12 was routed from its global route of 000eef8 in 2 h 14 min on eight
threads. The router went through 5,593, 1,045, 762, 43, 31, 31 and 3
violations to 0, for 296,067 um of wire and 295,568 vias, and no net broke
an antenna rule. Its repair on extracted wires reached setup -23.1 ps with
hold +0.1 ps, and the new stage for hold between the clocks found 21
crossing endpoints under 10 ps (the worst at -10.0 ps) and cleared them
with 32 registers swapped. Sign-off of T12 was stopped after its timing
checks, which read hold clear at every corner, the electrical check clear,
and setup at -19.7 ps at SS on four store data registers::

    fail setup/func/SS: -0.019737 ns (at least 0), st_ready_i to st_data_o[134]$_DFFE_PP_/D; 4 of 7424 endpoints miss

The path runs from ``st_ready_i`` through the store path's enable fan-out
into a NAND2 and an OA21 ahead of each register, both RVT. These gates
also carry hold paths from the spare registers within 20 ps, which the
repair's band of twice the hold margin kept out of its SLVT swaps (276
cells passed over). The shorter leaves also clock these registers earlier
than in T9. The capturing edge reaches ``st_data_o[134]`` at 403.6 ps,
while the input budget counts from 486.3 ps, midway between the early and
late arrivals at
``u_load_buffer.g_macro[3].u_sram.write_data_i[4]``. The top now sets the band to
10 ps (``ECO_HOLD_GUARD``). T13 is T12 with the repair and everything
after it run again::

    ECO setup: 101 cells passed over for hold
    ECO hold round 0: 245 paths, 205 buffers to RVT, setup WNS -7.6 ps, hold WNS -0.6 ps
    5_4_eco: setup WNS -7.6 ps, TNS -9.7 ps, hold WNS 0.1 ps
    ECO clocks: 32 cells swapped in place, 0 crossing endpoints still under 0 ps, hold WNS 0.1 ps

The remaining setup paths have no cell left to swap: their buffers are
SLVT already and the rest lies within the band. Resizing them would need
routing again.

Sign-off of T13 and the project's checks
----------------------------------------

The lane's run L15 gave SIGNOFF PASS before the top's run, which read the
lane's views of L15 and ran in full, DRC included. 26 checks pass. The
clocks and electrical checks failed only on their pending rows of T9,
which nothing failed under any more and which are now removed, and slack
stays open. Lines from the sign-off log::

    fail setup/func/SS: -0.001641 ns (at least 0), st_ready_i to st_data_o[136]$_DFFE_PP_/D; 3 of 7424 endpoints miss, by 0.002559 ns in all
    pass slew/func/TT: 56.54 ps (at most 60), u_store_path.spare_q[213]$_DFFE_PP_/CLK; 0 of 3092 pins over
    pass port_skew/func/SS/core_clk: 0.0316 ns (at most 0.0588), path_tag[3]$_DFFE_PP_/CLK at 0.4852, mean 0.4536
    pass ir drop/VSS: 0.68063 % (at most 1.8), 4.29 mV at u_load_buffer.g_macro[3].u_sram.u_macro
    SIGNOFF FAIL kelso_vfu (not signed off): 26 passed; failed: clocks, electrical; open: slack

Every cell on the failing path is SLVT, the capturing register included.
The first stage of the store path's enable fan-out, a NOR2x2,
drives 21 fF with 131 ps of slew, and the repeater after it takes 63.8 ps. A larger driver or a split of that net needs placement and
routing again, which the next pass takes from the placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (L12 lane)
     - T13 (L15 lane)
   * - top setup at SS, hold at FF on the lane's views (ps)
     - -9.4, -0.9
     - -1.6, +0.1
   * - top clock slew at TT (ps)
     - 324.1 (53 of 3,092 pins over 60)
     - 56.5 (none over)
   * - top electrical slew at SS (ps)
     - 340 at 8 clock pins (limit 320)
     - 307.9 (none over)
   * - port-register skew at SS (ps)
     - 63.8 (limit 58.8)
     - 31.6
   * - flat core clock insertion, skew (ps)
     - 581.8, 128.1
     - 522.6, 70.6
   * - flat AXI clock insertion, skew (ps)
     - 504.4, 15.4
     - 509.7, 14.3
   * - flat setup, hold (ps)
     - +3.3, -0.9
     - -2.9, +0.1
   * - top IR drop (VDD, VSS)
     - 0.66%, 0.68%
     - 0.64%, 0.68%
   * - IR sum at 1.25 times full load (VSS)
     - 1.20%
     - 1.20%
   * - idle, scalar power share
     - 11.7%, 22.6%
     - 11.7%, 22.6%
   * - SLVT share, gated flops
     - 19.6%, 99.0%
     - 19.9%, 99.0%
   * - top power (mW)
     - 69.0
     - 69.0
   * - detailed route: wire (um), vias
     - 301,507, 300,538
     - 296,067, 295,568

Scan shift through all 74 chains and the four-state reset check pass on
both final netlists. The flat run's setup miss lies on a path from the
sequencer's ``head_vl[2]`` into lane 3, which the top's sign-off on the
lane's views reads as met. Its hold miss of T9 between the clocks is gone.
Every project check and the sign-off command ran on the final databases
of both levels.

A later leaf for the last setup paths, run T14
----------------------------------------------

The three registers that T13 missed sit on one leaf,
``clkbuf_leaf_7__18453_`` (a BUFx8 in LVT), whose 20 registers had 37 ps
of hold slack or more at FF. In a one-corner session on T13's final
database, that buffer in RVT took the worst setup slack at SS from -1.6 to
+0.8 ps, left the worst hold slack at +9.0 ps (SS) and +0.1 ps (FF), and
the leaf's slew at TT from 22.8 to 25.8 ps. The repair stage now does this
by rule at the top (``ECO_LATER_LEAVES``): for a register that still fails
setup after the swaps, the leaf buffer that clocks it is tried in the
slower flavours, and kept only if those registers' setup rises, the
design's worst setup and hold do not fall and the leaf's slew stays under
40 ps at SS. A first version compared the design's worst setup slack,
which the stage reads at a lane input with 100 ps of extra uncertainty, so
it kept nothing; the rule now compares the leaf's own failing registers::

    ECO leaf clkbuf_leaf_7__18453_ kept as R, its failing registers at 10.5 ps, setup WNS -7.6 ps, hold WNS 0.1 ps
    5_4_eco: setup WNS -7.6 ps, TNS -7.6 ps, hold WNS 0.1 ps

The remaining -7.6 ps of the stage is ``u_lane3/op_valid_i``, which
carries implementation's extra 100 ps on the lane pins.

The first sign-off run of T14 was stopped after its slack check had passed
with no miss, so that the pending row for the top's slack could be taken
out. A new start in the same folder was refused, since the stopped run
had left it behind, so the recorded run wrote to
``build/signoff/kelso_vfu-t14``. It ran in full, DRC included, on the
lane's views of L15::

    pass setup/func/SS: 0.000886 ns (at least 0), st_ready_i to inferred_clock_gate_53/ENA
    pass hold/func/FF: 9.3e-05 ns (at least 0), u_store_path.spare_q[264]$_DFFE_PP_/QN to st_data_o[240]$_DFFE_PP_/SI
    SIGNOFF PASS kelso_vfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Clock slew (56.5 ps at TT), port skew (31.5 ps), IR drop (0.64% and 0.68%),
power (69.0 mW) and DRC (0) are those of T13. The project's flat timing,
clock insertion, cell target, scan shift and reset checks ran again on
T14's final databases with T13's results: flat setup -2.9 ps on 6
endpoints from ``head_vl[2]`` into lane 3, flat hold +0.1 ps, core clock
522.6 ps with 70.6 ps of skew. The power ratios were measured on T13 only.
The flat setup miss is the one check that keeps the design from being
signed off. Its paths read as met in the top's sign-off, which times the
lanes by their views, and the top's 100 ps of extra uncertainty on the
lane pins in implementation did not cover the difference there.
