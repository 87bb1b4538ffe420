Fourteenth pass: BIST behind an accepted word, strict bench checks, and the top's last stage
=========================================================================================

This pass lays the design out again for one RTL change, the unit's idle
flag, which must count a word accepted at the same edge. It also makes the
bench's latency checks strict and moves them to the goals, and it replaces
the top's last repair stage, whose routed patch could not be made clean.
Runs L27 (lane) and T37 (top) are one build of 175d0c9's RTL in a clone
whose build folder started empty, with the flow scripts of each commit
named below.

The unit's idle flag
--------------------

``vfu_bist_control`` leaves BIST_WAIT on ``unit_idle``, which was made of
registered state only. ``iss_ready_o`` is still high in the core cycle
after the edge at which the request is taken, so a word offered in that
cycle is accepted at the edge at which ``s_axi_bvalid`` rises, the same
edge at which the wait ended. BIST then started with the word in the issue
queue. 175d0c9 lets the sequencer's idle output count an acceptance at
that edge too. The ``bist`` run now offers a VADD, a VLOAD and a VSTORE so
that each is accepted at that edge and one, two and three edges before it,
and checks each against the reference model before BIST's first macro
write. On the sequencer of 175d0c9's parent, the three cases at the rise
fail and the earlier ones pass::

    ERROR cycle 7346 (8638.426 ns): tag 221 (operation 52, vl 64) reported fault 0 element 0 flags 00000, expected fault 0 element 0 flags 01001
    ERROR cycle 8626 (10143.706 ns): BIST request, VADD accepted at the rise of s_axi_bvalid: operation completed at edge 7346, BIST first wrote a macro at edge 7314
    ERROR cycle 14010 (16475.290 ns): BIST request, VLOAD accepted at the rise of s_axi_bvalid: operation completed at edge 12711, BIST first wrote a macro at edge 12698
    ERROR cycle 18135 (21326.290 ns): store tag 245 beat 0 element 0 is ffffffff, expected 47241fb8
    BENCH FAIL (243 of 490332 checks failed)

With ``MADD_PIPES`` set to 2 in a scratch copy the same cases fail (242
checks). On 175d0c9 the run passes with both pipe counts, seeds 1 to 5.
After the sign-off run below, the bist run also checks from the port edges
that BIST starts at the later of ``B`` and ``C + 2`` and that ``iss_ready_o``
is high again 1,284 core cycles after the start (interface notes, BIST);
all 19 requests of seed 1 give exactly 1,284, and the check fails on an
expected 1,283 and on a scratch RTL that ends BIST a cycle later.

The bench's latency checks
--------------------------

The chaining run failed its own checks on the four latency bounds that the
goals also judge, so coverage and mutants could not run and a wrong
chained result would have landed unseen. The run now checks function only,
and the goals keep the bounds. With the bounds gone, three lane mutants
(97, 100 and 104) survived: each only made a chained consumer wait for the
bank write and read the slot again (routed B 14, direct operand 11). The
chaining run now counts the lane bank reads of each producer and consumer
pair against the specification, which catches all three. Survivors are
back to 15 and 111 at the top and 27 at the lane, as in release 1.0.

Load beats are now measured from the specification's start cycle without
any allowance for other loads, beat 0 included, and the loads run returns
all beats of four waiting VLOADs before the load that they wait for. Its
worst beat takes 24 cycles against 6 (beat 0 of the last of the four,
behind the 24 beats of the three before it); beats in order take 3.

The top's last stage
--------------------

db508e1 made the slew stage route its patch as the documented ECO round
does, from the loaded database with no pin access pass or full global
route of its own. On T37's database the stage swapped 44 cells to SLVT,
added seven repeaters and four slew buffers, and routed 19 changed nets;
the router then read 546 violations after its first pass and 397 after its
second, the pattern of T35 and T36, and the stage was stopped there. To
find whether the patch causes them, the 5_5 database was routed in a new
session with no change at all (global route started and ended on no net,
then ``detailed_route``)::

    [INFO GRT-0014] Routed nets: 0
    [INFO DRT-0199]   Number of violations = 389.
    Viol/Layer          M1     M2
    Metal Spacing       90    299

The routing stage ended at 0 on the same wires, and sign-off's routing and
DRC checks pass them, so a new router session reads about 390 spacing
violations into a routed database that it did not route. No patch can be
routed clean that way. The slew stage left the build (6408a4e) and stays
in the tree; it runs when ``FILL_SOURCE_kelso_vfu=5_6_eco_slew`` is given
to make.

T37 was first finished from the stage before it. Its sign-off passed the
clock slew at TT (the row in ``signoff/pending`` went) and hold at FF by
10.3 ps, and missed setup on one endpoint::

    fail setup/func/SS: -0.007313 ns (at least 0), st_ready_i to inferred_clock_gate_59/ENA; 1 of 7424 endpoints miss, by 0.007313 ns in all

Every other cell of that path was SLVT already, and the repair stage
leaves clock gates out of its swaps. The new last stage (``eco_gates``)
swaps a clock gate whose own enable check misses setup to SLVT in place,
which the same flavour's layout allows without routing. In the stage the
swap of ``inferred_clock_gate_59`` took hold from 6.2 to 4.2 ps::

    ECO clock gate: inferred_clock_gate_59 from ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, setup WNS -9.9 ps, hold WNS 4.2 ps

The first version of the stage undid that swap against the 10 ps hold
margin; it now keeps a swap while hold stays at zero or above. A sign-off
session on T37's first final database with the swap read +0.3 ps on the
path, so the margin is thin.

The top's tree
--------------

fc0e5e6, first in a run here, balances the top's registers once more
after the lanes' delay::

    CTS: lanes' registers at 514.3 ps, top registers at 501.2 ps, 1 lane delay buffers, +0
    CTS: registers at 501.2 ps, lanes' registers at 514.3 ps, 1 delay buffers, +1
    CTS: registers at 518.0 ps, lanes' registers at 514.3 ps, 2 delay buffers, +0

A second make, started for the top's synthesis while the lane was being
routed, also ran the lane's detailed routing (the top's synthesis depends
on the lane's LEF) in the same folder for ten minutes before it was
stopped. The first routing process went on alone and wrote the database;
its log holds the lines of both. The routed lane's picture is the same file
as L26's, and its sign-off figures equal L26's.

Results
-------

``make signoff SIGNOFF_RECORD=--record`` at d5e4cc6 on this build folder
rebuilt the top from the gate stage on and ran every step; none failed::

    SIGNOFF PASS vfu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kelso_vfu (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat timing: every mode meets setup at SS and hold at FF, and no pin is over its slew limit
    sign-off steps failed: 0

The goals check stands open on the five latency goals in
``signoff/pending`` (routed B 13, longer consumer 11, accumulate 18,
accumulate interval 32, buffered load beat 24). Its pending reasons at
d5e4cc6 still named runs L26 and T36; a3bc41e names L27 and T37 with the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - L26 and T36
     - L27 and T37
   * - Top setup at SS (sign-off)
     - +22.1 ps
     - +0.8 ps
   * - Top hold at FF (sign-off)
     - +2.9 ps
     - +4.0 ps
   * - Top clock slew at TT
     - 64.9 ps against 60 (failed)
     - passes
   * - Lane setup and hold
     - +19.2 ps, +1.6 ps
     - +19.2 ps, +1.6 ps
   * - Flat setup and hold
     - +8.9 ps, +1.6 ps
     - +15.0 ps, +1.6 ps
   * - Core clock insertion and skew, flat
     - 548.8 ps, 69.6 ps
     - 567.1 ps, 91.9 ps
   * - AXI clock insertion and skew, flat
     - 491.6 ps, 18.4 ps
     - 481.3 ps, 17.6 ps
   * - Idle and scalar power against full load
     - 13.4%, 24.9%
     - 13.5%, 25.0% (of 38.114 mW)
   * - IR sum at 1.25 times, VDD and VSS
     - 1.15%, 1.19%
     - 1.14%, 1.19%
   * - SLVT share, flops behind gates
     - 24.3%, 99.0%
     - 24.5%, 99.0%
   * - Top cell area (cells of the top alone)
     - 3,610.4 um2
     - 3,662.4 um2

Scan shift passed through all 74 chains of both final netlists, and the
four-state reset check passed. Flat core skew grew from 69.6 to 91.9 ps
and is now within 8.1 ps of its limit. By level at SS (integration notes,
Clocks), the top's registers now sit at a mean of 526.1 ps and a latest of
567.1 ps (T36: 505.8 and 534.8), while the lanes' means lie between 498.5
and 508.3 ps (T36: 504.6 to 522.2), so the flat maximum is the top's. The
second balance, new in this run, aimed the top's registers at 518.0 ps
against the lanes' 514.3 ps at the tree stage, and after routing they came
out later and the lanes earlier than that. Which branches moved was not
traced. Setup at the
top is met by 0.8 ps on the gate enable path above, so the top has almost
no setup margin left. ``make handoff`` and ``make doc-figures`` ran on this
build at d5e4cc6.
