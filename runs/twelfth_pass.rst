Twelfth pass: the low half of a result bypassed alone
=====================================================

This record covers the lane change that brings the direct chained operand
latency within its limit of 8 cycles, the bench checks and the review that
came with it, and the flow and sign-off runs of both levels on the new RTL.

Why
---

The eleventh pass left the top at SIGNOFF OPEN on two goals: a chained
operand latency of 11 cycles (9 for a slot with both elements, 11 for a
slot with one active element) and 13 through the crossbar, against 8. Two
of the three causes lay in the lane alone:

- With one pipe the low element of a slot enters the pipe a cycle before
  the high one, and its result waited in the assembly register for the
  high result before the word went to the bypass.
- A word with one half written (every scalar result) was never bypassed, so
  its reader waited for the bank write, the pending bit and a bank read.

The change
----------

62ad2d1 gives each collector entry a present bit for each half, and every
bypass source a valid for each half:

- The result register offers the low result of a full slot alone in the
  cycle in which it is new, a cycle before the word.
- Result words, write queue entries and load words are forwarded with their
  masks, so a half-written word is a source of its low half.
- A stream takes a slot from a source that holds every half that the slot
  needs in this lane. Where the slot needs both and only the low half is
  offered, the stream takes it into a new entry, stays on the slot, and
  completes the entry from a full-word source or from the bank once the
  pending bit is clear.
- With one pipe the low element issues once the low halves are present and
  the high element once the high halves are.

The S stream and routed B move whole words, because the register path may
send the high element of a slot anywhere. 0b200b1 closes a hole in that
rule that the review found (H1 below).

Bench figures
-------------

From the chaining and scalar runs, built with Verilator at each commit
(seed 1, both formats alike):

.. list-table::
   :header-rows: 1

   * - Figure
     - aa62d86
     - a5add6f
   * - ``chained_operand_latency`` (worst of A, B and C)
     - 11
     - 8
   * - one active element (``vl`` 1), A, B or C
     - 11
     - 8
   * - full slot (``vl`` 2 and 8), A, B or C
     - 9
     - 8
   * - ``chained_routed_b_latency`` (``vl`` 1, full slot)
     - 13 (13, 11)
     - 13 (13, 11)
   * - ``chained_longer_consumer_latency`` (new in a5add6f)
     - 12
     - 11
   * - scalar run, cycles to the end
     - 1,762
     - 1,716

The chaining run now holds each case to a bound: 8 cycles for a direct
operand, and the specified path for the others (routed B 11 from a full
slot and 13 from a lone element, a consumer one element longer 10 and 11
from a lone element). On the RTL of aa62d86 the check fails, as it should::

    ERROR cycle 3804 (4473.034 ns): chained a operand took 11 cycles, over 8
    ERROR cycle 3937 (4629.442 ns): chained a operand took 9 cycles, over 8
    ERROR cycle 4593 (5400.898 ns): chained a_longer operand took 12 cycles, over 11
    BENCH FAIL (21 of 22135 checks failed)

Every other run gives the figures of aa62d86 but for a few cycles less in
the conflicts, exceptions and resets runs.

Mutants
-------

The lane's mutant run on 62ad2d1 passed but left four survivors in the new
code beside the known survivor 27: a half take that needed a full match
(9), stream C without low matches (100), stream C without a refill from
the bypass (104), and the S stream without any bypass (97). Each only costs
cycles, so the bench, which judged no latency then, could not see them.
With the bounds above (15b4eaf) the same run leaves survivor 27 alone. The
top's run leaves 15 and 111, the two terms that were 16 and 109 before
(the numbers follow the sampled lines).

Review
------

The change was taken through concrete cases as a design review, with
directed simulations in a copy of the bench (not kept) and reasoning. It
found no wrong operand, deadlock or lost collector entry in the lane as
built. Its three faults are rows H1 to H3 of ``doc/design_review.rst``:

- H1, a routed-B walk that met a low-half source entered the refill state
  and never left it. The lane cannot reach it, since a routed operand's
  register has no writer in flight. Fixed in 0b200b1.
- H2, a consumer one element longer than its producer waits for the old
  high half of the producer's last slot through the bank: 10 cycles, 11
  after a lone element. It is not a regression (11 and 12 before) and now
  has a figure and a bound in the chaining run. A pending bit for each half
  would remove it. It stays a known miss.
- H3, two statements of the specification that did not match the RTL.

With ``MADD_PIPES`` set to 2, which is not built, every run tried passes
except the workload run, which measures 7.97 multiply-adds per cycle
against 8, as on aa62d86.

Runs before the change
----------------------

L22 and T32 were a ``make signoff`` of 02b0321 in a clone whose build
folder started empty (2 h 44 min). Their netlists and DEFs equal those of
L20 and T29. Both sign-off runs failed the record check alone, and the
top's levels check with it, because the figures of the new chaining bench
reached ``runs/signoff.csv`` one commit later (3d92cad). The lesson is that
a bench change must land with its recorded figures. Every project check
passed. A second ``make signoff`` in that clone at aa62d86 was cut off with
the machine before it gave any result.

Runs on the new RTL
-------------------

L23, a ``make signoff`` of aa62d86 in a clean clone, was stopped in the
lane's detailed routing once 62ad2d1 changed the lane. L24 on 62ad2d1 was
stopped in detailed routing as well (global route +2.2 ps setup, +6.1 ps
hold after repair) when H1 changed the stream again. L25 and T33 are one
``make signoff`` of 0b200b1 in a clone whose build folder started empty
(09:15 to 11:58, 8 threads): the lane at GDS and views at 09:55, the top at
11:24, then the sign-off steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - L20 and T29 (RTL of aa62d86's lane)
     - L25 and T33 (0b200b1)
   * - lane setup at SS, hold at FF (sign-off)
     - +16.4 ps, +1.5 ps
     - +5.6 ps, +1.5 ps
   * - lane logic cells, cell area
     - 23,397, 3,531.2 um2
     - 22,254, 3,407.1 um2
   * - lane outline (die area)
     - 7,763.0 um2
     - 7,589.2 um2
   * - top setup at SS, hold at FF (sign-off)
     - +23.1 ps, +1.1 ps
     - +14.1 ps, +2.8 ps
   * - flat setup at SS, hold at FF
     - +16.3 ps, +1.1 ps
     - -22.4 ps (37 endpoints), +1.5 ps
   * - flat core clock insertion, skew
     - 527.2 ps, 71.4 ps
     - 537.7 ps, 110.7 ps
   * - idle and scalar power against full load
     - 11.7%, 22.7%
     - 13.4%, 25.0%
   * - IR drop at 1.25 times full load (worst rail)
     - 1.19%
     - 1.20% (VDD)
   * - SLVT share, flops behind gates
     - 20.1%, 99.0%
     - 24.4%, 99.0%

The steps of that make run failed four times: both sign-off runs on the
record check (``runs/signoff.csv`` held the figures of L20 and T29), the
top's levels check with them, flat timing and flat clock insertion. Scan
shift through all 74 chains, the four-state reset check, the power ratios,
IR and the cell targets passed.

Sign-off was then run again in the main checkout on the same databases
with the bench of a5add6f and ``--record`` (12:00 to 12:30), which wrote the
new figures into ``runs/signoff.csv``::

    SIGNOFF PASS vfu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_chained_routed_b_latency: 13 (at most 8)
    SIGNOFF OPEN kelso_vfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Mutant survivors are 27 at the lane and 15 and 111 at the top, as above.

The flat misses
---------------

Both levels meet their own budgets, but the flat design misses setup by
22.4 ps and the core clock skew by 10.7 ps, and the two share a cause. The
worst flat path is the one that T28 missed by 3.3 ps::

    Startpoint: load_vd[3]$_DFFE_PP_
    Endpoint: u_lane3/u_pending.pending_q[23]$_SDFFE_PN0P_
                          513.7  513.7   clock network delay (propagated)
                                1530.0   data arrival time
                          387.3 1563.3   clock network delay (propagated)
                                 -22.4   slack (VIOLATED)

The launching top register sits 126 ps after the capturing lane register.
The flat clock report gives the same picture::

    group core_clk top 2825 registers, 466.2 to 537.7 ps, mean 499.7 ps
    group core_clk u_lane0 2943 registers, 449.0 to 496.9 ps, mean 472.2 ps
    group core_clk u_lane1 2943 registers, 427.0 to 474.9 ps, mean 450.3 ps
    group core_clk u_lane2 2943 registers, 448.4 to 496.3 ps, mean 471.6 ps
    group core_clk u_lane3 2943 registers, 447.1 to 495.0 ps, mean 470.4 ps

The top's registers sit about 30 ps after the lanes' mean, and lane 1 about
20 ps before the other lanes. The top's tree stage balances its sinks to the
lanes' clock pins plus the insertion given in the lanes' views. We have not
traced why that target came out 30 ps late with the new lane. The next fix
to try is to balance the top's sinks to the lanes' measured mean and to even
the trunk to lane 1, which needs a new top run from the clock tree stage
(about 80 minutes, then the sign-off steps). It was not tried in this pass. Both misses stand in ``signoff/pending``.

Run T34: the lanes' branches delayed
------------------------------------

The top's tree stage balances its registers to the lanes by a delay chain
ahead of its own roots, so it can only make them later. With the new lane
the top's registers already arrived after the lanes' with one delay buffer
(T33's stage log: ``registers at 494.0 ps, lanes' registers at 460.7 ps, 1
delay buffers, -1``). T34 (uncommitted, in a copy of T33's build folder,
restarted from the tree stage at 12:45) adds delay buffers ahead of the two
trunk branches to the lanes where the top's registers are still late::

    set lane_branches [lmap side {west east} {[insts_named clock_trunk_$side] findITerm A}]
    ...
      set change [expr {int(round(($mean - $target) / $step))}]
      ...
        set buffer [new_buffer BUFx12f_ASAP7_75t_L clock_lane_delay_[llength $lane_chain] $net $port_x \
          [expr {$core_top - 3.0}]]
        move_loads $lane_branches $buffer

One buffer brought both to 480 ps (``lanes' registers at 480.1 ps, top
registers at 479.6 ps``), and the stage figures under the flow's
constraints improved at every stage:

.. list-table::
   :header-rows: 1

   * - Stage (flow constraints, setup WNS at SS)
     - T33
     - T34
   * - after the tree repair
     - -24.6 ps
     - -6.9 ps
   * - global route
     - -100.1 ps
     - -59.9 ps
   * - repair on extracted wires
     - -44.5 ps
     - -6.4 ps
   * - last repair stage, before routing its changes
     - -24.7 ps
     - +8.7 ps

T34 stopped in the last repair stage. Detailed routing of its patch met
a pin without an access point on a cell it had not touched::

    [ERROR DRT-1231] Pin u_sequencer.queue_op_q\[96\]$_DFFE_PP_/SE does not have access point
    Error: eco_slew.tcl, 357 ECO slew: no cell named in the routing error: DRT-1231

The stage is written to route that cell's nets again, but the message that
it catches holds only the error code, not the pin, so it finds no cell and
stops. That handler has never worked, and it must read the pin from the
log or find the unreachable pins itself. Neither change is committed, since
the flow would stop there, and T34 has no final database and no sign-off
run. Both fixes are the next work.

The top's outline follows the lane's outline, which the floorplan sizes
from the lane's synthesized cells. The smaller lane made the top 305.42 x
167.94 um (51,293 um2, 1.82:1) against 308.88 x 169.02 um at RTL freeze.
The sign-off placement check passes on it.

What was not run
----------------

No flow run was made with two pipes. Coverage and mutants ran on the RTL of
0b200b1 with the bench of a5add6f only in the record runs and CI. The
routed-B path, the one goal still open, was not changed.
