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
