Ninth pass: the store port's select, and hold margin at the buffer macros
=========================================================================

This record covers lane run L19, top runs T25 and T26, which were taken to
global route only to judge two fixes for T24's misses, top run T27 with
the two kept fixes, and top run T28, which adds a last repair on the
extracted wires to T27 and gives SIGNOFF PASS at the top. All ran on a new
machine of the same kind, in a build folder that started empty.

Run L19
-------

The lane was built in the main checkout from RTL to GDS and views at
55f2552, whose lane inputs are those of c338a00 (L18). It took 41 minutes,
and its figures at 6_final and at sign-off equal L18's. Its sign-off in the
same build folder::

    SIGNOFF PASS vfu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lock check, not applicable in L18's clean clone, passed here.

Setup from st_ready_i
---------------------

T24's worst setup path ran from ``st_ready_i`` through a 90-load buffer
into a NAND2x1 ahead of every store data bit. The store path's RTL gave
the port register two prioritised loads, the spare register and the
incoming beat, each qualified by ``port_free``, which holds ``st_ready_i``.
Synthesis put the register's enable on its clock gate, as intended, but
kept ``port_free`` in the select between the two sources as well, so the
input reached every data bit's D pin. While the gate is closed the select
does not matter, so the select needs only ``spare_valid_q``. The RTL now
writes the enable and the source apart (dde91f4); the behaviour at the
ports is unchanged, and the RTL bench, coverage (3 of 3) and mutants (the
same two survivors, 16 and 109) pass on it. This is the second RTL change
since the freeze, and its reason is T24's sign-off report.

At T27's global route the ``st_ready_i`` paths have left the twelve worst
endpoints.

Hold at the buffer macros
-------------------------

T24's hold miss into buffer macro 1 came after routing: global route left
the write data pins their 10 ps margin, and the routed wires took 15.3 ps
of it, which the repair on extracted wires could not give back, since it
adds no buffers. The top's implementation constraints now give the buffer
macros' ``wclk`` pins 28 ps of hold uncertainty in place of 8 ps, so that
repair before routing leaves them 20 ps more. At global route of T25 the
worst of macro 1's write data pins kept 10.7 ps over the 28 ps, so 30.7 ps
at sign-off's uncertainty. Sign-off's constraints keep 8 ps.

Hold buffers kept off setup paths (T26, not kept)
-------------------------------------------------

T26 started from T25's tree and gave hold repair a setup margin of 60 ps,
so that it would not put hold buffers on paths with less setup slack than
that, as it had on ``st_ready_i`` in T24. Hold repair still closed at the
tree stage, but global route came out worse on every figure, and the
change was dropped.

.. list-table::
   :header-rows: 1

   * - Global route and repair
     - T24
     - T25
     - T26
     - T27
   * - flow
     - c338a00
     - T24 with the macros' hold uncertainty
     - T25 with a hold repair setup margin of 60 ps
     - dde91f4 (T25 with the store path's select)
   * - setup WNS (ps)
     - -35.0
     - -38.3
     - -45.4
     - -59.9
   * - setup TNS (ps)
     - -2,624.6
     - -582.4
     - -823.0
     - -220.1
   * - hold WNS (ps)
     - +3.6
     - +7.9
     - -4.4
     - +9.7
   * - worst endpoint
     - not read
     - ``u_lane3/op_valid_i``
     - not read
     - ``u_lane3/op_valid_i``

The stage figures use the flow's constraints, which give paths into the
lanes 100 ps of setup uncertainty in place of sign-off's 35 ps, so the
lane inputs that lead at global route read about 65 ps worse than sign-off
would read them.

Run T27
-------

T27 is the top at dde91f4 on L19's views. Its synthesis to global route
ran from 19:36 to 19:55 in the main checkout's build folder, from a working
tree whose content was then committed as dde91f4, and ``make signoff`` at
dde91f4 went on from there in the same folder from 19:56 to 21:17, with the
lane's sign-off run again (SIGNOFF PASS, 28 checks).

.. list-table::
   :header-rows: 1

   * - Stage
     - T24
     - T27
   * - repair on extracted wires, before: setup WNS, hold WNS (ps)
     - -61.1, -5.3
     - -33.1, -7.6
   * - repair on extracted wires, after: setup WNS, hold WNS (ps)
     - -8.9, -3.9
     - -18.7, +0.2
   * - cells swapped in place
     - 1,221 to SLVT for setup and 289 hold buffers to RVT
     - 772 in all, of them 390 to SLVT for setup and 374 hold buffers to RVT

The worst stage path at the end is ``u_lane3/op_ready_o`` through the
sequencer back into ``u_lane3/op_valid_i`` under the flow's 100 ps of lane
pin uncertainty. The top's sign-off in the same make run::

    fail electrical slew/func/SS: 28 pins over; worst _32348_/C 0.3486 ns (at most 0.32)
    fail clocks slew/func/TT: 63.05 ps (at most 60), u_load_buffer.g_macro[1].u_sram.write_data_i[4]$_DFFE_PP_/CLK; 18 of 3092 pins over
    fail pending/*: nothing fails under the pending row kelso_vfu:slack: remove the row
    fail pending/*: nothing fails under the pending row kelso_vfu:record: remove the row
    SIGNOFF FAIL kelso_vfu (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup is +22.1 ps at SS and hold +0.2 ps at FF in every mode, and the
record's figures lie within 2% of T19's (cell area 3,580.3 against 3,557.1
um2, wire length 292,549 against 292,610 um), so slack and record failed
only on their stale pending rows. Two new misses came instead:

- The data slew miss is one net, ``net3407``, a BUFx6f driving 64 loads
  along the north strip, which carries the store port register's new
  source select. Global route had estimated 263.1 ps at its far loads,
  and the extracted wires gave 348.6 ps.
- The clock slew miss is one leaf, ``clkbuf_leaf_12__18163_`` (BUFx8,
  SLVT), which clocks 21 write data registers of buffer macros 0 and 1
  over 54 by 19 um. It read 92.5 ps at SS at global route and 69.5 ps at
  SS after routing, and the repair on extracted wires had no faster flavour
  for it.

The project's checks on L19 and T27:

.. list-table::
   :header-rows: 1

   * - Check
     - T24
     - T27
   * - flat timing
     - FAIL: setup met (+16.3 ps), hold -3.9 ps at FF
     - FAIL: setup -3.1 ps at SS in func and capture (5 endpoints,
       ``load_vd[4]`` into ``u_lane3/u_pending.pending_q[6]``); hold met,
       +0.2 ps at FF; the 28 slew pins of ``net3407``
   * - clock insertion
     - FAIL: core 557.5 ps, skew 107.6 ps
     - pass: core 455.7 to 527.6 ps (skew 72.0 ps), AXI 466.9 to 484.3 ps
       (skew 17.3 ps), means 1.7 ps apart
   * - power ratios
     - pass: 12.1%, 23.2%
     - pass: idle 11.7% (4.604 of 39.311 mW), scalar 22.7% (8.932 mW)
   * - cell targets
     - pass: 99.0% gated, SLVT 20.6%
     - pass: 99.0% gated (14,632 of 14,780), SLVT 20.0% (27,079 of
       135,130 cells)
   * - IR sum at 1.25 times full load
     - pass: 1.14% (VDD), 1.18% (VSS)
     - pass: 1.13% (VDD), 1.19% (VSS)
   * - scan shift, four-state reset
     - pass
     - pass: all 74 chains; no control output unknown after reset

The flat setup miss runs from ``load_vd[4]`` in the top through the
sequencer's dispatch logic and two long wires to lane 3 (86.0 ps and 92.0
ps of wire and buffer delay), then through the lane's input buffer into
its pending registers. The top's sign-off, on the lane's view, meets this
path; the flat timer does not, by 3.1 ps. The flow gives paths into the
lanes 65 ps of extra setup uncertainty for this difference, and the repair
on extracted wires left the path at -18.7 ps under it with every cell it
could swap already SLVT or passed over for hold.

Run T28
-------

T28 is ``make signoff`` again in the same build folder at 0bfd754 (21:27
to 22:36), which rebuilt the top from a new, last repair stage on the
extracted wires, ``5_6_eco_slew``, between the fast-corner hold repair and
fill, and ran every sign-off step again. The new stage reads T27's ``5_5_eco_clocks`` database with the extracted
parasitics, and:

- swaps to SLVT the cells on up to 100 paths to each endpoint under the
  setup margin, unless a cell's own hold slack is under 20 ps or the
  design's worst hold would fall below zero; the first repair on extracted
  wires takes one path to each endpoint, so the path from ``load_vd[4]``
  into lane 3 had kept an RVT XNOR2 behind a worse path to the same pin
  (263 paths, 52 cells);
- deals the loads of each data net over 290 ps out by location to new
  BUFx4f buffers of at most 16 loads (``net3407``, 64 loads on 4 buffers,
  and ``net3451``, 94 loads on 6);
- gives clock leaves with a register over 60 ps at SS the next larger SLVT
  buffer (three leaves from BUFx8 to BUFx12f; ``clkbuf_leaf_12__18163_``
  then read 61.3 ps at SS);
- legalizes the new and resized cells with every other cell locked, takes
  the wires off the 18 nets they touch, and routes again incrementally.

A first start with ten paths to each endpoint was stopped after its swaps,
because the XNOR2 on the ``load_vd[4]`` path was not among them; nothing of
it was kept. The stage took 28 minutes, 25 of them in detailed routing on
fourteen threads (768, 414, 400, 10 and 0 violations over its iterations),
with no antenna violation after it. At 6_final the flow's figures were
setup -18.9 ps (the lane pins' 100 ps uncertainty) and hold +0.2 ps.

The top's sign-off in that make run::

    SIGNOFF PASS kelso_vfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

together with the lane's ``SIGNOFF PASS vfu_lane: 28 passed``. Setup is
+23.3 ps at SS and hold +0.2 ps at FF in every mode, slew and clock slew
pass at every corner, and the record's figures lie within 2% of T19's
(cell area 3,581.7 um2, wire length 292,664 um). Power is 68.73 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - T27
     - T28
   * - top sign-off
     - FAIL: data slew, clock slew, two stale rows
     - SIGNOFF PASS, 30 checks
   * - flat timing
     - FAIL: setup -3.1 ps at SS
     - FAIL: setup -3.3 ps at SS in func and capture (5 endpoints,
       ``lane_en[3]`` into ``u_lane3/u_pending.pending_q[6]``); hold
       +0.2 ps at FF; no pin over its slew limit
   * - clock insertion
     - pass: core 527.6 ps, skew 72.0 ps
     - pass: core 527.7 ps, skew 72.0 ps; AXI 484.6 ps, skew 17.6 ps;
       means 1.9 ps apart
   * - power ratios
     - pass: 11.7%, 22.7%
     - pass: idle 11.7% (4.613 of 39.321 mW), scalar 22.7% (8.941 mW)
   * - cell targets
     - pass: 99.0% gated, SLVT 20.0%
     - pass: 99.0% gated (14,632 of 14,780), SLVT 20.1% (27,141 of
       135,140 cells)
   * - IR sum at 1.25 times full load
     - pass: 1.13% (VDD), 1.19% (VSS)
     - pass: 1.13% (VDD), 1.19% (VSS)
   * - scan shift, four-state reset
     - pass
     - pass: all 74 chains; no control output unknown after reset

The top's figures in ``runs/signoff.csv`` were then recorded from T28's
databases by a further sign-off run with ``--record`` in a folder of its
own (22:38 to 23:02), which gave ``SIGNOFF PASS kelso_vfu: 29 passed``,
with the record check not applicable while recording. The recorded
figures were T19's until then.

T28's make run ended with ``sign-off steps failed: 1``, the flat timing
check. Both levels give SIGNOFF PASS in one make run, but the design is not
signed off while the flat check misses.

The flat setup miss moved to the next path into the same lane pin: from
``lane_en[3]`` in the top, west through the sequencer's dispatch logic,
and east again over two long wires (86.0 ps and 92.1 ps of buffer and
wire) into ``u_lane3/op_valid_i``, then 387 ps inside the lane to its
pending registers. Every top cell on it is now SLVT. The lane's view meets
this path at the top's sign-off, and the flat timer misses it by 3.3 ps.
A fix needs the path shortened, for example a copy of the lane enable and
ready logic nearer lane 3, or an input register in the lane; neither was
tried.

What is open or was not run
---------------------------

- Flat timing misses setup by 3.3 ps at SS on five endpoints in lane 3
  (above). It stands in ``signoff/pending`` under ``flat_timing``.
- Hold at FF is met by 0.2 ps at sign-off and in the flat check (there on
  a scan input of the load buffer, from a store data register), so there
  is no margin left.
- The chained operand latency misses its target (9 and 10 cycles against
  8), as before.
- The repair on extracted wires is now split over two stages, and the
  second one's detailed routing took 25 minutes for 18 nets, since the
  router checked the whole top again.
- The top is 17,901 logic cells against about 14,000.
- Mutant survivors are top 16 (equivalent), top 109 (proved redundant by
  ``make formal``) and lane 27, as before.
