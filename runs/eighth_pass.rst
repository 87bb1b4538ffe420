Eighth pass: hold across the lane boundary, and a rebuild on a new machine
=========================================================================

This record covers top runs T22 and T23, which were cut off by a machine
stop before their verdicts, the cause of the flat hold miss of T21 and its
fix, and lane run L18 with top run T24, one ``make signoff`` in a clean
checkout on a new machine with an empty build folder.

Hold across the lane boundary
-----------------------------

T21's flat timing missed hold by 2.0 ps at FF on three endpoints,
``u_lane0/lx_elem_o[1]`` into ``u_sequencer.lx_elem_q[1]``, where the top's
own sign-off, on the lanes' timing views, gave that path +11.8 ps. The same
path was timed twice at FF in OpenSTA with T21's top and L17's lane, once on
the lane's view and once flat with the lane's netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - At FF, T21
     - on the lane's view
     - flat
   * - clock at the lane's clock pin (ps)
     - 81.1
     - not a pin
   * - lane clock pin to ``lx_elem_o[1]`` (ps)
     - 246.0 (the view's arc)
     - 232.3 (clock tree, register and output path)
   * - data arrival at ``u_sequencer.lx_elem_q[1]`` (ps)
     - 327.2
     - 313.4
   * - hold slack (ps)
     - +11.8
     - -2.0

The view's arc is the longest delay from the clock pin to the output, with
no early derate. OpenSTA's timing model writer sets the derates aside and
writes only the maximum clock-to-output arc, and a hold check at the top
then takes that arc's delay for the shortest path too. At the register that
launches ``lx_elem_o[1]`` the lane's clock was 233.4 ps with the 5% early
derate, 245.7 ps without it and 270.6 ps with the late derate. Each view is
already written in a session with one corner loaded, so this is not the
fast view taking the slow corner's delays.

The top's implementation constraints now give the lanes' arcs a 10% early
derate in place of the 5% (347cbaa); the sign-off constraints are unchanged.
On T22's tree the repair after the tree stage then found 1,960 hold
endpoints in place of 1,945 and inserted 3,852 hold buffers in place of
3,812, with setup unchanged at +3.0 ps. ``doc/integration.rst`` (section
"Hardened lane views") says that hold across the boundary reads optimistic
on the views by up to about 6%, and that flat timing is the reference.

Runs T22 and T23, cut off
-------------------------

T22 is ``make signoff`` in a checkout of 0623f53 (the branch tree of
71851ff), whose build folder held L17's lane and T21's top up to placement,
so the top was built from the tree stage on. T23 is the same at 347cbaa,
with the top built from synthesis; it ran beside T22, so their stage times
overlap and are not comparable with earlier runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - T22
     - T23
   * - tree stage: top registers, earliest to latest, and mean (ps)
     - 198.9 to 525.9, 493.9
     - 198.9 to 525.9, 493.9
   * - repair after the tree: setup WNS, hold WNS (ps)
     - +3.0, +10.0
     - +3.0, +10.0
   * - global route and repair: setup WNS (ps), TNS (ps), hold WNS (ps)
     - -38.4, -1,282.5, +7.3
     - -35.0, -2,624.6, +3.6
   * - global route: top registers, latest and mean (ps)
     - 570.6, 529.0
     - 581.2, 549.7
   * - detailed route
     - 0 violations after the last iteration
     - started, not finished

The figures were read off the runs' logs while they ran. Both were lost
with the machine: T22 had reached the sign-off steps, and the lines read
from its log then were ``pass`` for the constraints (29 of 29) and for IR
drop (2 of 2); its verdict, flat timing and clock insertion were not seen.
T23 was in detailed routing. At global route T23's top registers sat 20.7
ps later on average than T22's, from the same tree; a comparison of the two
runs' clock node arrivals was made but lost before it was read, so the
cause is not known.

Run L18
-------

``make signoff`` was started in a fresh clone of c338a00 with an empty
build folder, on a new machine of the same kind. Make ran from 14:04 to
16:23 (2 h 18 min). The lane went from synthesis to GDS and views in 38
minutes (detailed routing 25 minutes on eight threads, 0 violations);
this machine routed the lane in well under half of L17's time. Its stage
figures equal L17's: setup +16.4 ps at 6_final, core_clk 2,922 registers at
360.3 to 400.0 ps. Its databases could not be compared byte for byte with
L17's, which were lost with the old machine. Its sign-off, in the same make
run::

    SIGNOFF PASS vfu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Run T24
-------

T24 is the top in the same make run, from synthesis on L18's views, with
the flow of c338a00. Its stages to global route gave T23's figures to the
tenth of a picosecond (setup -35.0 ps, TNS -2,624.6 ps, hold +3.6 ps,
core_clk 251.8 to 581.2 ps with a mean of 549.7 ps), so T24 is T23 run to
its end. It went from synthesis to GDS and views in 1 h 1 min (detailed
routing 34 minutes on fourteen threads, 0 violations).

.. list-table::
   :header-rows: 1

   * - Stage
     - T21
     - T24
   * - global route and repair: setup WNS, hold WNS (ps)
     - -60.5, +2.1
     - -35.0, +3.6
   * - repair on extracted wires, before: setup WNS, hold WNS (ps)
     - not read
     - -61.1, -5.3
   * - repair on extracted wires, after: setup WNS, hold WNS (ps)
     - -28.4, +4.5
     - -8.9, -3.9
   * - 6_final: setup WNS, hold WNS (ps)
     - +2.6, -2.3
     - +11.4, -3.9
   * - 6_final: top registers, earliest to latest, and mean (ps)
     - latest 571.5, mean 495.2
     - 218.3 to 557.5, 515.1

The stage figures use the flow's constraints (the lanes' extra setup
uncertainty and, from 347cbaa, their 10% early derate). The repair on
extracted wires moved 1,221 cells to SLVT in its first setup round and six
leaf clock buffers were tried; its first hold round found 352 failing
paths and moved 289 hold buffers to RVT, the second found 202 with no hold
buffer left to change, and the hold misses into buffer macro 1 stayed.

The top's sign-off in the same make run (17 minutes with DRC, eight
threads)::

    fail setup/func/SS: -0.008794 ns (at least 0), st_ready_i to st_data_o[147]$_DFFE_PP_/D; 24 of 7424 endpoints miss, by 0.135 ns in all
    fail hold/func/FF: -0.003888 ns (at least 0), u_load_buffer.g_macro[1].u_sram.write_data_i[10]$_DFFE_PP_/QN to u_load_buffer.g_macro[1].u_sram.u_macro/wdata_in[10]; 9 of 7424 endpoints miss, by 0.02714 ns in all
    fail setup/capture/SS: -0.008794 ns (at least 0), st_ready_i to st_data_o[147]$_DFFE_PP_/D; 24 of 7104 endpoints miss, by 0.135 ns in all
    fail pending/*: nothing fails under the pending row kelso_vfu:clocks: remove the row
    fail cell_area_um2: 3669.1, recorded as 3557.1 (within 71.1)
    fail wire_length_um: 3.0115e+05, recorded as 2.9261e+05 (within 5.85e+03)
    SIGNOFF FAIL kelso_vfu (not signed off): 26 passed; failed: clocks; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, faults

Port register skew now passes at every corner (its pending row was stale,
and is removed), the setup miss on the store data enables from
``st_ready_i`` fell from -29.7 to -8.8 ps, and a new hold miss of up to 3.9
ps at FF stands on nine write data pins of buffer macro 1, all from that
macro's own write data registers. All nine are in func; capture and shift
pass hold. Power is 68.97 mW. DRC, LVS and IR drop pass, and so does the
levels check, on L18's report in the same build folder.

The worst setup path of T24, read from the sign-off command's report at SS
in func (``st_ready_i`` into ``st_data_o[147]``, -8.8 ps): the input's
budget counts from ``u_core_regs.ops_done_q[12]`` at 513.0 ps, and the
data then takes 410.7 ps to the register, of which two hold buffers on
the input's fanout (``hold11078`` and ``hold11079``, BUFx2) take 64.6 ps and
the last enable buffer (``place3570``, BUFx12f) drives 90 loads (84.2 fF),
so that the NAND2x1 after it takes 114.8 ps. The capturing register's clock
arrives at 434.2 ps after the edge, through the store gate, an inferred
gate and two branch buffers. No change was made or tried from this
reading.

The project's checks on L18 and T24, as the same make run ran them:

.. list-table::
   :header-rows: 1

   * - Check
     - T21
     - T24
   * - flat timing
     - FAIL: setup -22.9 ps, hold -2.0 ps
     - FAIL: setup met (+16.3 ps at SS in func, +22.0 ps in capture, worst
       ``st_ready_i`` into ``st_data_o[147]``); hold -3.9 ps at FF in func
       (9 endpoints, the same write data pins of buffer macro 1); hold in
       capture and shift +0.9 ps; no pin over its slew limit
   * - clock insertion
     - FAIL: core 571.5 ps, skew 123.6 ps
     - FAIL: core 557.5 ps, skew 107.6 ps; AXI 517.6 ps, skew 17.7 ps;
       means 28.9 ps apart
   * - power ratios
     - pass: 12.0%, 23.1%
     - pass: idle 12.1% (4.790 of 39.535 mW), scalar 23.2% (9.161 mW)
   * - cell targets
     - pass: 99.0% gated, SLVT 21.0%
     - pass: 99.0% gated (14,632 of 14,780), SLVT 20.6% (28,019 of
       135,802 cells)
   * - IR sum at 1.25 times full load
     - pass: 1.16% (VDD), 1.18% (VSS)
     - pass: 1.14% (VDD), 1.18% (VSS)
   * - scan shift, four-state reset
     - pass
     - pass: all 74 chains give their pattern back; no control output
       unknown after reset

The make run ended with ``sign-off steps failed: 3`` (the top's sign-off,
flat timing and clock insertion). The sign-off steps took 40 minutes.

The hold into the lane boundary, which the early derate was added for,
passes flat in T24: the worst flat hold is now inside the top, at buffer
macro 1. Flat setup passes where the top's sign-off on the lanes' views
misses by 8.8 ps on the same path; why the two differ was not read.

What is open or was not run
---------------------------

- The top does not sign off. Its misses stand in ``signoff/pending``:
  setup on the store data enables from ``st_ready_i`` (-8.8 ps), hold at FF
  on nine write data pins of buffer macro 1 (-3.9 ps, also in flat
  timing), the flat core_clk skew (107.6 ps against 100 ps), and the top's
  record. The top's figures in ``runs/signoff.csv`` are still T19's.
- The hold miss into buffer macro 1 is left to a scripted repair on the
  routed database that inserts hold buffers; the repair on extracted wires
  only changes the flavour of hold buffers already on a path. It was not
  written in this pass.
- Why T23 and T24 place the top's registers about 20 ps later than T22
  after global route, from the same tree, was not found.
- T22's verdict was never seen, and T23 and T22 ran beside each other on
  the old machine, so their times are not comparable.
