Second pass: lane repair on extracted wires, top to GDS
=======================================================

This record covers run L9 of the lane, which is L8 with the repair stage on
the extracted wires now in its chain to GDS, and the detailed routing, GDS
and sign-off of the top's run T8. The RTL is that of L8 (196da9f) for the
lane and ab837b6 for the top, unchanged since. Eight threads a run.

Lane repair on extracted wires, run L9
--------------------------------------

The repair stage (``flow/scripts/eco.tcl``) reads the wires of the routed
lane, extracted in a session of their own, and repairs setup at SS and hold
at FF on them. On the parasitics of L8 it read, and left::

    5_4_eco_before: setup WNS -9.9 ps, TNS -28.6 ps, hold WNS -14.0 ps
    final |  0 | 19 | 0 | 0 | 1 | +0.0% | 2.206 | 0.0 | 0.0 | 0 | g_bank[3].u_bank.u_read_gate.u_icg/ENA
    final |  0 | 27 | 0 | +0.0% | 6.116 | 0.000 | collector_count[6]$_SDFF_PN0_/SI
    [INFO RSZ-0032] Inserted 27 hold buffers.

The first complete attempt stopped in detailed routing::

    [ERROR DRT-1231] Pin g_collector\[2\].u_collector.word_q\[139\]$_DFFE_PP_/SE does not have access point

Of the 19 resized cells, 18 had only changed threshold-voltage flavour, and
each lost the wires of every net on its pins, the scan enable among them.
Rerouting the scan enable then met a flop pin that had no access point in
its new neighbourhood. The kit's flavours of a cell share one layout, so a
cell swapped in place now keeps its wires, and only the nets of new, moved
and resized cells are routed again: 55 nets in place of 115, with 17 cells
swapped in place.

The stage now swaps flavours only, since a swap in place keeps layout and
wires and needs no routing. Cells on failing setup paths at SS go to SLVT;
buffers on failing hold paths at FF go to RVT one at a time, and a swap that
takes setup lower and below its margin is undone. On the lane's extracted
wires (``5_4_eco.log``)::

    5_4_eco_before: setup WNS -9.9 ps, TNS -28.6 ps, hold WNS -14.0 ps
    ECO setup round 0: 9 paths, 47 cells to SLVT, setup WNS -0.6 ps, hold WNS -14.0 ps
    ECO setup round 1: 1 paths, 8 cells to SLVT, setup WNS 1.1 ps, hold WNS -14.0 ps
    ECO hold round 0: 1 paths, 3 buffers to RVT, setup WNS 1.1 ps, hold WNS -2.7 ps
    ECO: 58 cells swapped in place

The last hold path runs from ``scan_in[2]`` through two hold buffers and the
input buffer, all now RVT, straight into the first register of its chain.
No flavour is slower, so the remaining 2.7 ps need a buffer, which means
routing again.

Top, run T8 to GDS
------------------

Detailed routing of the top took 2 hours 37 minutes on eight threads and
ended with no violations::

    violations by iteration: 8327 1257 809 23 14 14 1 1 1 1 0
    Total wire length = 294787 um.
    Total number of vias = 289027.
    ANTENNAS: 0 nets break the rules after 0 rounds of repair

The same repair stage on the top's extracted wires::

    5_4_eco_before: setup WNS -22.9 ps, TNS -40.7 ps, hold WNS -5.8 ps
    ECO setup round 0: 4 paths, 28 cells to SLVT, setup WNS 0.7 ps, hold WNS -5.8 ps
    ECO hold round 0: 1 paths, 1 buffers to RVT, setup WNS 0.7 ps, hold WNS -5.8 ps
    ECO: 29 cells swapped in place

The flow's hold figure at the top comes from a session with both corners
loaded, which reads ``core_clk`` to ``axi_clk`` hold too pessimistic; the
sign-off command's figures follow.

Lane sign-off, run L9
---------------------

``signoff run signoff/vfu_lane.toml -j 6 --record`` passed 26 checks. Its
misses::

    slack   setup/func/SS: -0.002427 ns, op_word_i[45] to u_pending.pending_q[59]$_SDFFE_PN0P_/D;
            5 of 6457 endpoints miss, by 0.006346 ns in all
            hold/func/FF: -0.001249 ns, scan_in[2] to u_pending.pending_q[98]$_SDFFE_PN0P_/SI;
            1 of 6457 endpoints miss
    record  nothing fails under the pending row vfu_lane:record: remove the row

The figures went into ``runs/signoff.csv``, so the record row is gone.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run L8
     - Run L9
   * - Setup at SS, hold at FF
     - -11.2 ps (36 endpoints), -12.5 ps
     - -2.4 ps (5 endpoints), -1.2 ps
   * - Slew, capacitance
     - pass
     - pass
   * - Static drop, VDD and VSS
     - 0.294%, 0.280%
     - 0.294%, 0.280%
   * - Clock latency at SS, skew, slew at TT
     - 348.4 ps, 39.2 ps, 40.1 ps
     - 348.4 ps, 39.2 ps, 40.1 ps
   * - Power on the workload (SS)
     - 14.65 mW
     - 14.65 mW
   * - Wire, vias, router violations
     - 179,601 um, 305,283, 0
     - 179,601 um, 305,283, 0

Setup moved to a path from ``op_word_i[45]`` into the pending table
(input buffer 36 ps, then an OR5 and five more levels), which the swaps at
SS left 2.4 ps short. The repair stage read the flow's parasitics and port
drivers, so its last picoseconds do not carry over exactly to sign-off.

Flat timing across both levels
------------------------------

``scripts/flat_timing.sh`` reads the top's and the lane's final netlists
and parasitics in one session a corner and mode. On L9 and T8 after repair::

    FAIL setup func slow: WNS -79.5 ps, TNS -8793.3 ps, 302 endpoints below zero,
         worst u_lane3/u_pending.pending_q[59]$_SDFFE_PN0P_/D from load_vd[4]$_DFFE_PP_/QN
    PASS hold func fast: WNS 2.1 ps, TNS 0.0 ps, 0 endpoints below zero

Before the top's repair stage the same check read -109.4 ps on 522
endpoints. The worst path then ran from the top's ``lane_en[2]`` register
into lane 3's pending table::

    463.5   lane_en[2]$_SDFF_PP1_/CLK             launch clock, after 14 trunk delay buffers
   1001.8   place2324/Y (BUFx6f, 51.4 fF)         top logic, 538 ps
   1191.6   u_lane3/input1622/Y (BUFx2)           189.8 ps, wire into the lane's input buffer
   1646.8   u_lane3/u_pending.pending_q[59]/D
   1584.6   capture clock: trunk root, trunk east, lane root gate, 11 delay buffers, 3 levels
   -109.6   slack

The lane's own run times the same OR5 path from ``op_word_i[45]`` with 36 ps
in its input buffer, so the top's wire into lane 3 costs about 150 ps more
than the lane's port budget assumes. The top's run on the lane's Liberty
views reads these paths 66 ps better than the flat session. The launching
and capturing registers share only the trunk root, so the 5% derates act on
about 400 ps of clock on each side (55 ps between them here). Both want a
change in the next pass: repeaters or a register stage on the operation
broadcast to the far lanes, and a longer common trunk for the top's
registers and the lanes.

Project checks on both final databases
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion, flat at SS
     - pass: ``core_clk`` 514.1 ps and skew 72.9 ps, ``axi_clk`` 463.3 ps and
       skew 17.3 ps, register means 20.0 ps apart
   * - Power ratios, bench activity on the final netlists at SS
     - pass: idle 11.1% (4.32 of 38.84 mW), lane-0 scalar 22.2% (8.64 mW);
       the replay matched the bench's port trace with 0 mismatches in each run
   * - Cell targets
     - pass: 134,731 cells, 18.0% SLVT, 99.0% of 14,780 flops gated
   * - Scan shift
     - pass: every one of the 74 chains gives back its pattern
   * - Four-state reset
     - pass: no control output unknown after reset, every lane ran from its
       reset
   * - Flat timing
     - fail: setup -79.5 ps at SS, hold +2.1 ps at FF

Top sign-off, run T8
--------------------

The top's run reads the lane as its Liberty views and GDS of L9. It ran in
two parts: every check but DRC (``--record``, about 21 minutes on six
threads), and DRC alone. It passed 23 checks and failed these::

    ir          drop/VDD: 1.877 % (at most 1.8), 11.8 mV at u_lane3 (277.272, 37.046)
                drop/VSS: 2.1546 % (at most 1.8), 13.6 mV at u_load_buffer.g_macro[3].u_sram.u_macro
    slack       setup/func/SS: -0.013471 ns, st_ready_i to st_data_o[128]$_DFFE_PP_/D; 31 of 7424 endpoints miss
                hold/func/SS: -0.004546 ns, lane_en[2]$_SDFF_PP1_/QN to head_vl[5]$_DFFE_PP_/SI; 3 endpoints
    clocks      slew/func/TT: 118.58 ps (at most 60), u_clock_divider.div_q$_DFF_P_/CLK; 56 of 3092 pins over
    electrical  slew/func/SS: 16 pins over; worst u_sequencer.entry_q[12]$_DFFE_PP_/D 7.953 ns (at most 0.32)
    levels      vfu_lane: build/signoff/vfu_lane/report.json says FAIL
    drc         rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (0.24, 104.75) and 5 more

- The repair stage read the top's setup at +0.7 ps in the flow's session,
  whose port drivers and two loaded corners differ from sign-off's; the
  sign-off run still finds 13.5 ps on ``st_ready_i``. Hold at SS and TT is
  not repaired by the flow at all.
- The 7.95 ns slew comes from one ``TIEHIx1`` that drives 270 pins across
  the die (the lanes' ``lane_id_i``, macro write masks and eight sequencer
  entries). The top's floorplan stage gives the design no tie cell per load.
- The clock slew sits on the branch that taps the divider register early
  from the trunk, as the review's R7 fix asks; that branch needs a
  stronger buffer.
- The IR drop is read with each rail's supply on six M9 pin shapes. The
  specification puts bumps on a 50 um pitch over the block, so the top's
  supply points do not yet follow it.
- DRC, on 106 of the die's 527 windows that the sign-off command drew, found
  six M4.S.2 markers at x = 0.24 um (y = 82.09, 83.15 and 104.75 um): the
  west pins are 0.24 um long on M4 and the wires that meet them start 8 nm
  further in. The other 47,547 markers lie in 16 rules that stock blocks
  break too. A first DRC run on two threads was stopped at 45 windows so
  that the run could start again on eight, on the repaired GDS.
- The first run of this kind read 9.64 mW and passed IR with 1.39%: it
  started while the lane's own run was rewriting its report, so the lanes'
  power was left out. Its figures are not used; the run above started after
  the lane's had ended.

Testbench, mutants and a four-state weakness
--------------------------------------------

The resets run now checks that ``st_last_o`` and ``exc_fault_o`` are low
from ``ca+3`` after a one-cycle core reset, which the interface states from
207 measured resets of the RTL. The top's mutant 23 (the reset pipeline's
``pipeline_active_o`` inverted) fails it, and the top's mutant check now
catches 29 of 30. Survivors 16 and 109 change nothing at the ports: 16 only
while ``test_mode`` is high, when the gated read clock is already off, and
109 only where an allocated load-buffer entry has no load in the issue
queue or in-flight table, which no run reached in 171,534 cycles with an
entry allocated over 60 seeded runs; a bounded proof of 60 steps holds, and
the unbounded search did not finish in 53 minutes.

With every flop started unknown, the scalar run's lane-0 pipe drove unknown
exception flag bits in four-state replay. The C operand collector's head
register has no reset, and a multiply that does not use C still feeds its
exponent into the M1 alignment difference. Its addend is zero, so every
shift of it is zero: on the netlist, all 1,024 values of the ten unknown
difference bits give zero at the 69 M2 registers, and a replay from random
known values (seeds 1 and 7) gave no mismatch in 1,326 samples. The RTL
shows the same unknowns, since a shift by an unknown amount is unknown in
Verilog. We keep the RTL as it is.

What was not checked
--------------------

- The lane's repair stage left 2.4 ps of setup and 1.2 ps of hold, and the
  top's left 13.5 ps and 4.5 ps; closing them needs buffers and routing.
- The top's views feed no level above; they were written (three corners,
  each in a session of its own) and not read back.
- The top was placed on the lane's placed views and taken from its tree to
  routing on those of L8 (``first_pass.rst``); its sign-off reads those of
  L9. The lane's footprint and pins did not change between them.
- Flat timing was not rerun after the first diagnosis beyond the two runs
  above, and the causes of the 66 ps between flat and view-based timing are
  two found terms, not a full account.
