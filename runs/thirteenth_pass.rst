Thirteenth pass: fixed outlines and the top's clock trunk
=========================================================

This pass takes the flow of 0b200b1's RTL to the fixed outlines of RTL
freeze, evens the top's clock trunk and balances the top's registers and
the lanes' to one target, and mends the last repair stage's handling of a
routing stop. Runs L26 (lane) and T36 (top) are one ``make signoff`` of
5ee3def in a clone whose build folder started empty, restarted once in the
top's last repair stage at 0696f3a as told below.

Fixed outlines
--------------

The floorplans now hold the outlines of RTL freeze as fixed figures
(specification, section "Floorplan"): the lane at 62.64 x 123.93 um with
454 rows, and the top at 308.88 x 169.02 um. The floorplan check holds both
to the database unit (``outline_fixed``), and its self-test now also widens
the spoiled lane's outline by 0.432 um and sees the check fail. The RTL of
0b200b1 fills 51.8% of the lane's core at floorplan::

    LANE OUTLINE: 62.640 x 123.930 um, cells and banks 3973.6 um2, core utilization 51.8%
    TOP OUTLINE: 308.880 x 169.020 um, lanes 62.640 x 123.930 um

The top's clock trunk
---------------------

In T33 lane 1's registers sat 20 ps before the other lanes'. A flat session
on T33's databases at SS gives the arrival at each lane's root clock gate
and at the two trunk branches::

    u_lane0 u_lane0/u_root_gate.u_icg/CLK 140.7
    u_lane1 u_lane1/u_root_gate.u_icg/CLK 121.5
    u_lane2 u_lane2/u_root_gate.u_icg/CLK 142.0
    u_lane3 u_lane3/u_root_gate.u_icg/CLK 140.9
    clock_trunk_west/Y 101.3
    clock_trunk_east/Y 115.0

The west branch drove both lanes' pins, 36 um either side, but the routed
wire to lane 0 came to 1.8 kohm against 0.65 kohm to lane 1 in T33's SPEF,
with more than twenty segments and vias on the way. The east branch was
also 14 ps later than the west one, since the root stood at the clock port,
58 um from the west branch and 86 um from the east. The trunk is now a root
half way between the branches, a branch half way between each pair of
lanes and a leaf buffer 1.5 um above each lane's pin, so that only a short
stub remains to each pin.

The tree stage balanced the top's registers to the lanes only by a delay
chain ahead of the top's own tree. It now also delays the lanes' branches
when the top's registers are late, as T34 did, and then balances the top's
registers once more, because the lanes' delay buffer takes the branches off
the trunk root and so moves the top's registers too. T36's stage log, before
that second balance was written (fc0e5e6, not in this run)::

    CTS: registers at 520.7 ps, lanes' registers at 487.9 ps, 1 delay buffers, -1
    CTS: lanes' registers at 487.9 ps, top registers at 520.7 ps, 0 lane delay buffers, +1
    CTS: lanes' registers at 514.3 ps, top registers at 496.8 ps, 1 lane delay buffers, -1

The routing stop in the last repair stage
-----------------------------------------

T34 stopped in the top's last repair stage on DRT-1231 (a pin without an
access point on a cell that the stage had not touched), and the stage's
handler found no cell, since the caught message holds only the code. The
handler now reads the pins from the stage's own log and also queries every
standard cell's signal pins for a preferred access point. T34's case was
run again with it from T34's 5_5 database, at T34's fourteen threads at a
lower priority beside T36::

    [ERROR DRT-1231] Pin u_sequencer.queue_op_q\[96\]$_DFFE_PP_/SE does not have access point
    ECO: pins without access point, 1 in the log: {u_sequencer.queue_op_q\[96\]$_DFFE_PP_/SE}
    ECO: pins without access point, 0 by query:
    ECO: routing stopped on a pin without access point, 5 nets of 1 cells routed again

The log found the pin and the query did not, so the query adds nothing on
this kind of stop. Routing the five nets of that cell again did not
converge: the router held 437 violations from its fourth pass to its 64th
(426 of them metal spacing on M1 and M2, 287 against VDD or VSS, most in
the north strip above lanes 0 and 1). T36 met the same stop on another
flop (``u_register_path.op_q[70]``) and ended the same way at 392
violations after 32 minutes, and the stage then wrote its database with
them. Both the violation counts and their places agree between the two
runs, so the stop leaves the router in a state that the partial retry does
not recover from.

The stage now destroys every signal wire after such a stop and routes the
whole design again on the global guides, and it stops the flow when its
report still holds a violation (0696f3a). T36 was restarted from its 5_5
database with that stage. It met the same stop on the same flop, routed all
29,623 signal nets again, and came back to exactly 392 violations, where it
stopped as written::

    ECO: routing stopped on a pin without access point, all 29623 signal nets routed again
    [INFO DRT-0199]   Number of violations = 8941.
    [INFO DRT-0199]   Number of violations = 1663.
    ...
    [INFO DRT-0199]   Number of violations = 392.
    Error: eco_slew.tcl, 423 ECO slew: detailed routing left 392 violations

A full route that ends where the partial one did shows that the violations
do not come from the retry but from the stage's own routing set-up on this
database. The cells next to them are mostly the tree's BUFx12f clock
buffers (350 of the cells that touch a violation box), clock gates (148)
and scan flops (126), in the west column and the north strip above lanes 0
and 1, and none of them was changed by the stage. The tree stage's routing
(5_2) ended on the same layout with no violation. The stage runs
``pin_access`` and a full global route of its own before it routes, which
the routing stage does not; we have not yet found which of these settings
the router reads differently, and T33 passed the same stage before the new
trunk and delay buffers. This stays open.

T36 was then finished without the stage: its fill, final report and views
come from the 5_5 database (``make signoff FILL_SOURCE_kelso_vfu=5_5_eco_clocks
SIGNOFF_RECORD=--record`` at 8e87b7b, which differs from 0696f3a only in
documents, the hand-off scripts and the power split). The repeaters that
the stage put on five long wires in the north strip (setup under the
flow's constraints from -16.9 to +15.0 ps before routing) are therefore
not in T36.

Results of L26 and T36
----------------------

Sign-off ran with ``--record`` inside the same ``make signoff`` at 8e87b7b.
The project's checks ran on the same final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - L25 and T33 (0b200b1, before)
     - L26 and T36 (this pass)
   * - Lane sign-off
     - PASS, setup +5.6 ps, hold +1.5 ps
     - PASS, setup +19.2 ps, hold +1.6 ps
   * - Top sign-off, slack
     - setup +14.1 ps, hold +2.8 ps
     - setup +22.1 ps, hold +2.9 ps
   * - Flat setup at SS
     - -22.4 ps (37 endpoints)
     - +8.9 ps
   * - Flat hold at FF
     - +1.5 ps
     - +1.6 ps
   * - Flat core clock insertion and skew
     - 537.7 ps, 110.7 ps
     - 548.8 ps, 69.6 ps
   * - Top registers' mean, lanes' means
     - 499.7 ps; 472.2, 450.3, 471.6, 470.4 ps
     - 505.8 ps; 522.2, 519.0, 505.5, 504.6 ps
   * - AXI clock insertion and skew
     - 480.3 ps, 18.4 ps
     - 491.6 ps, 18.4 ps
   * - Idle and scalar power against full load
     - 13.4%, 25.0%
     - 13.4%, 24.9%
   * - IR drop sum at 1.25 times (VDD, VSS)
     - 1.20%, 1.17%
     - 1.15%, 1.19%
   * - Gated flops, SLVT share
     - 99.0%, 24.4%
     - 99.0%, 24.3%
   * - Outline (lane, top)
     - 7,589 um2; 305.42 x 167.94 um
     - 7,763 um2; 308.88 x 169.02 um

Every lane now arrives within 17.6 ps of the others, and the top's
registers sit between them. Lanes 0 and 1 are about 15 ps later than lanes
2 and 3; the leaf buffers removed T33's 20 ps step at lane 1, but the west
branch is still the later one, which the stage's estimate on placement does
not show. The top's sign-off fails on two items, both in ``signoff/pending``:

- Clock slew at TT, 64.9 ps against 60, at 6 of 3,092 top register clock
  pins below the leaf buffer ``clkbuf_4_6__f_core_clk_regs``. The last
  repair stage enlarges exactly this buffer (``from BUFx12f_ASAP7_75t_SL to
  BUFx16f_ASAP7_75t_SL, clock slew 64.9 ps`` in T36's first attempt), and
  T36 was finished without that stage.
- The latency goals: routed B 13 and the longer consumer 11 cycles against
  8, and no figure for the accumulate goals, which the chaining run of this
  commit does not measure. The later chaining run (f84b7f7) measures 18
  cycles for the accumulate latency and 32 against 16 for its interval on
  the same RTL.

Not run or not settled in this pass:

- The cause of the last repair stage's routing violations on T36's
  database. T35 and T36 are the two cases, and T33, with the old trunk, did
  not show it.
- The second balance of the top's registers after the lanes' delay
  (fc0e5e6) has not been in a run.
- No run was made on the RTL of the specified latency change, which is not
  written.
