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
database with that stage.
