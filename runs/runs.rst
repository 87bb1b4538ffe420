Runs
====

One row for each run of the flow that decided something. Timing is at the
slow corner (0.63 V, 100 C) with 5% derates, 10% on the banks and 35 ps of
setup uncertainty; clocks are ideal until the clock tree is built. Hold is not
judged before the tree. Overflow and DRC counts exist only after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - ``vfu_madd_pipe`` alone
     - fd698cb
     - placement
     - +215
     - 0
     - not judged
     - not routed
     - not routed
     - 1,000
   * - L1
     - ``vfu_lane``, two pipes
     - working tree of 04:55
     - detailed placement
     - +13.5
     - 0
     - not judged
     - not routed
     - not routed
     - 5,177
   * - L2
     - ``vfu_lane``, two pipes
     - working tree of 05:35
     - detailed placement
     - +24.3
     - 0
     - not judged
     - not routed
     - not routed
     - 5,274
   * - T1
     - ``kelso_vfu``
     - working tree of 05:17
     - detailed placement
     - -251.7
     - -2,502
     - not judged
     - not routed
     - not routed
     - 41,330
   * - T2
     - ``kelso_vfu``
     - working tree of 05:50
     - detailed placement
     - +8.0
     - 0
     - not judged
     - not routed
     - not routed
     - 41,891
   * - L4
     - ``vfu_lane``, one pipe
     - c6203ee
     - detailed placement
     - +14.5
     - 0
     - not judged
     - not routed
     - not routed
     - 4,290
   * - T4
     - ``kelso_vfu``
     - 243420c with the load buffer under change
     - detailed placement
     - +6.4
     - 0
     - not judged
     - not routed
     - not routed
     - 34,895
   * - L5
     - ``vfu_lane``, one pipe
     - 7cd0b2c
     - detailed placement
     - +8.7
     - 0
     - not judged
     - not routed
     - not routed
     - 4,289
   * - T5
     - ``kelso_vfu``
     - 7cd0b2c
     - detailed placement
     - +8.0
     - 0
     - not judged
     - not routed
     - not routed
     - 34,953
   * - L7
     - ``vfu_lane``, one pipe
     - c6203ee netlist of L4, flow before 280c2ea
     - GDS and a full sign-off run (FAIL: slack, electrical, ir, record)
     - -13.7
     - -22.9
     - -11.0 (FF)
     - 0
     - 0
     - 4,492

   * - L8
     - ``vfu_lane``, one pipe
     - 196da9f
     - GDS, hand-off views and a full sign-off run (FAIL on stale pending rows; open: slack, record)
     - -11.2
     - -172
     - -12.5 (FF)
     - 0
     - 0
     - 4,467
   * - T8
     - ``kelso_vfu``
     - ab837b6 RTL, e85b00a flow
     - global route, no overflow (tree: +4.8 ps setup, +9.5 ps hold)
     - +5.8 (placed)
     - 0
     - +9.5 (FF, after the tree)
     - 0
     - not routed
     - see ``first_pass.rst``
   * - L9
     - ``vfu_lane``, one pipe
     - 196da9f, flow 3debbee
     - L8 with the repair stage on extracted wires; GDS, views and a full
       sign-off run (FAIL: slack, and record on a stale row)
     - -2.4
     - -6.3
     - -1.2 (FF)
     - 0
     - 0
     - 4,504
   * - T8
     - ``kelso_vfu``
     - ab837b6, flow e85b00a to routing, 3debbee from repair
     - GDS, views and a full sign-off run on the lane's views of L9 (FAIL:
       ir, slack, clocks, electrical, levels, drc); flat timing -79.5 ps
     - -13.5
     - -188
     - -4.5 (SS)
     - 0
     - 0 from the router, 6 M4.S.2 at sign-off
     - 35,535
   * - L10
     - ``vfu_lane``, one pipe
     - 196da9f, flow ff4d022
     - L9 with the repair stage's margins in picoseconds (setup 5 ps); GDS,
       views and a full sign-off run (open: slack)
     - -2.4
     - -6.3
     - -1.3 (FF)
     - 0
     - 0
     - 4,504
   * - L11
     - ``vfu_lane``, one pipe
     - 196da9f, flow 00dea69
     - L9 with a setup margin of 12 ps in the repair stage; GDS, views and a
       full sign-off run (open: slack)
     - +3.7
     - 0
     - -1.3 (FF)
     - 0
     - 0
     - 4,504
   * - L12
     - ``vfu_lane``, one pipe
     - 196da9f, flow 32a3050
     - L11 with the register flavour tried on the last hold path; GDS,
       views and a full sign-off run, SIGNOFF PASS
     - +3.7
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 4,504
   * - T9
     - ``kelso_vfu``
     - ab837b6, flow 3435893 to routing, 00dea69 from repair
     - floorplan to GDS with the fixes of ``third_pass.rst``, on the lane's
       views of L9 and, from repair, of L11; views and a full sign-off run
       on the lane of L12 (see ``third_pass.rst``); flat timing +3.3 ps
       setup, -0.9 ps hold
     - -9.4
     - -13.8
     - -0.9 (FF)
     - 0
     - 0 from the router, 0 at sign-off (106 of 527 windows)
     - 35,791
   * - T10
     - ``kelso_vfu``
     - ab837b6, T9 with wide clock leaves cut (not kept)
     - tree and global route on the placed T9, stopped (hold repair
       RSZ-0064 at -37.5 ps, setup unrepaired RSZ-0062)
     - -237.0 (global route, before repair)
     - -54,295
     - -37.5 (FF, after the tree)
     - 0
     - not routed
     - not finished
   * - L13
     - ``vfu_lane``
     - 196da9f, routed L9, repair reading the SDC after the parasitics
     - repair on extracted wires, stopped (hold -0.7 ps at a scan input,
       after a register went to SLVT for setup)
     - +16.4
     - 0
     - -0.7 (stage)
     - 0
     - 0
     - 4,504
   * - L14
     - ``vfu_lane``
     - 196da9f, routed L9, SLVT swaps undone where hold fell
     - repair on extracted wires, stopped (the session's timing read setup
       -1,097.7 ps, +16.4 ps in a new session)
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - 4,504
   * - L15
     - ``vfu_lane``
     - 196da9f, routed L9, repair of 1273dbb
     - repair on extracted wires, GDS, views and a full sign-off run,
       SIGNOFF PASS
     - +16.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 4,504
   * - T11
     - ``kelso_vfu``
     - ab837b6, store-path leaves split, repeaters left on them
     - tree and global route on the placed T9, stopped (a repeater still
       drove eight port registers, 624.8 ps at global route)
     - -38.6 (global route, flow)
     - -130
     - -0.8
     - 0
     - not routed
     - 35,764 (global route)
   * - T12
     - ``kelso_vfu``
     - ab837b6, flow of 000eef8 from the tree, repair of 1273dbb
     - tree to GDS on the placed T9 with the lane of L15; sign-off stopped
       after its timing checks, for T13
     - -19.7
     - -22.4
     - passes at every corner
     - 0
     - 0 from the router
     - 35,729
   * - T13
     - ``kelso_vfu``
     - ab837b6, T12 with the repair of 632572c (hold band 10 ps)
     - repair on extracted wires of T12 to GDS, views and a full sign-off
       run on the lane of L15 (see ``fourth_pass.rst``); flat timing -2.9 ps
       setup, +0.1 ps hold
     - -1.6
     - -2.6
     - +0.1 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 35,729
   * - T14
     - ``kelso_vfu``
     - ab837b6, T12 with the repair of 1d38b25 (one leaf buffer later)
     - repair on extracted wires of T12 to GDS, views and a full sign-off
       run on the lane of L15 (see ``fourth_pass.rst``); flat timing -2.9 ps
       setup, +0.1 ps hold
     - +0.9
     - 0
     - +0.1 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 35,729
   * - T15
     - ``kelso_vfu``
     - ab837b6, T14's repair on extracted wires with 20 paths to each
       endpoint
     - repair on extracted wires of T12, stopped there (see
       ``fifth_pass.rst``)
     - -7.6 (stage)
     - not read
     - +0.1 (stage)
     - 0
     - not checked
     - not read
   * - T16
     - ``kelso_vfu``
     - ab837b6, T14's tree with repeaters on long wires at global route
     - global route; detailed routing cut off after 2 h 14 min by a machine
       restart, build folder lost (see ``fifth_pass.rst``)
     - -12.2 (global route, flow)
     - -41.1
     - +9.7
     - 0
     - not routed
     - not read
   * - L16
     - ``vfu_lane``
     - 196da9f, flow of 9500dfc, from a clean build folder
     - ``make vfu_lane-handoff`` from RTL to GDS and views (detailed routing
       78 min on eight threads), full sign-off run, SIGNOFF PASS with the
       figures of L15 (see ``fifth_pass.rst``)
     - +16.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 4,504
   * - T17
     - ``kelso_vfu``
     - ab837b6, flow of 9500dfc, from a clean build folder on the views of
       L16
     - ``make kelso_vfu-handoff`` from RTL to GDS and views (detailed
       routing 1 h 28 min on fourteen threads), full sign-off run,
       SIGNOFF FAIL on slack and clocks (see ``fifth_pass.rst``)
     - -14.5
     - -43.3
     - -12.1 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 35,644
   * - T18
     - ``kelso_vfu``
     - ab837b6, flow of 3e0da2d, on the views of L16
     - ``make kelso_vfu-handoff`` from RTL to GDS and views (detailed
       routing 1 h 13 min on fourteen threads), full sign-off run: every
       timing item and port skew met, SIGNOFF FAIL on clock slew at TT
       (61.5 ps, one pin) and on T17's stale pending rows (see
       ``sixth_pass.rst``)
     - +1.4
     - 0
     - +2.5 (SS), +3.2 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 35,631
   * - T19
     - ``kelso_vfu``
     - ab837b6, flow of 7ab8151, on the views of L16
     - T18's routed database from the repair on extracted wires on, to GDS
       and views (6 minutes), full sign-off run, SIGNOFF PASS, 29 checks
       (see ``sixth_pass.rst``)
     - +9.7
     - 0
     - +2.5 (SS), +3.2 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 35,631
   * - L17
     - ``vfu_lane``
     - 196da9f, flow of 8f50bbe, in a clean checkout with an empty build
       folder
     - ``make signoff`` from RTL to GDS and views (1 h 33 min, detailed
       routing 66 min on eight threads); every database, the LEF, the
       timing views and the netlist byte for byte those of L16 (see
       ``seventh_pass.rst``)
     - +16.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 4,504
   * - T20
     - ``kelso_vfu``
     - 143839f, flow of ee8d63c, on the views of L17
     - the same ``make signoff`` again from synthesis, stopped at global
       route: top registers up to 556.6 ps at the tree stage (see
       ``seventh_pass.rst``)
     - +3.7 (tree repair)
     - 0
     - -52.7 (before the hold repair)
     - not routed
     - not routed
     - not read
   * - T21
     - ``kelso_vfu``
     - 143839f, flow of e0b244c, on the views of L17
     - the same ``make signoff`` again from the tree stage to GDS and views
       (detailed routing 1 h 18 min on fourteen threads), full sign-off
       run, SIGNOFF FAIL on slack, clocks (port register skew 73.3 ps),
       levels and record (see ``seventh_pass.rst``)
     - -29.7
     - -592.9
     - +15.9 (SS), +4.5 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 35,738

   * - T22
     - ``kelso_vfu``
     - 143839f, flow of 0623f53, on the views of L17
     - ``make signoff`` from the tree stage to GDS and views, with the
       branch tree of 71851ff; lost with the machine during its sign-off
       steps, verdict not seen (see ``eighth_pass.rst``)
     - -38.4 (global route)
     - -1,282.5 (global route)
     - +7.3 (global route)
     - 0
     - 0 from the router
     - not read
   * - T23
     - ``kelso_vfu``
     - 143839f, flow of 347cbaa, on the views of L17
     - ``make signoff`` from synthesis, with the lanes' arcs at a 10% early
       derate; lost with the machine in detailed routing (see
       ``eighth_pass.rst``)
     - -35.0 (global route)
     - -2,624.6 (global route)
     - +3.6 (global route)
     - not routed
     - not routed
     - not read
   * - L18
     - ``vfu_lane``
     - 196da9f, flow of c338a00, in a clean checkout with an empty build
       folder on a new machine
     - ``make signoff`` from RTL to GDS and views (38 minutes, detailed
       routing 25 minutes on eight threads), full sign-off run, SIGNOFF
       PASS, 27 checks (see ``eighth_pass.rst``)
     - +16.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - not read
   * - T24
     - ``kelso_vfu``
     - 143839f, flow of c338a00, on the views of L18
     - the same ``make signoff`` from synthesis to GDS and views (1 h 1
       min, detailed routing 34 minutes on fourteen threads), full
       sign-off run, SIGNOFF FAIL on slack (setup -8.8 ps, hold -3.9 ps at
       FF), on the stale row of clocks and on record (see
       ``eighth_pass.rst``)
     - -8.8
     - -135.0
     - -3.9 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,669.1 (cells of the top alone)
   * - L19
     - ``vfu_lane``
     - 196da9f, flow of 55f2552 (the lane's inputs of c338a00), in a
       build folder that started empty on a new machine
     - RTL to GDS and views (41 minutes), sign-off run, SIGNOFF PASS, 28
       checks, run again in the make run of T27 with the same verdict
       (see ``ninth_pass.rst``)
     - +16.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 3,531.2
   * - T25
     - ``kelso_vfu``
     - 143839f, flow of c338a00 with 28 ps of hold uncertainty at the
       buffer macros' write clocks, on the views of L19
     - global route (see ``ninth_pass.rst``)
     - -38.3 (global route)
     - -582.4 (global route)
     - +7.9 (global route)
     - not routed
     - not routed
     - not read
   * - T26
     - ``kelso_vfu``
     - as T25, with a setup margin of 60 ps for hold repair, from T25's
       tree
     - global route, not kept (see ``ninth_pass.rst``)
     - -45.4 (global route)
     - -823.0 (global route)
     - -4.4 (global route)
     - not routed
     - not routed
     - not read
   * - T27
     - ``kelso_vfu``
     - dde91f4, on the views of L19
     - synthesis to global route, then ``make signoff`` on to GDS and
       views in the same build folder, full sign-off run, SIGNOFF FAIL on data slew (one net), clock slew
       at TT (one leaf) and the stale pending rows of slack and record
       (see ``ninth_pass.rst``)
     - +22.1
     - 0
     - +0.2 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,580.3 (cells of the top alone)
   * - T28
     - ``kelso_vfu``
     - dde91f4, flow of 0bfd754, on the views of L19
     - ``make signoff`` again in T27's build folder, from T27's last hold
       repair on: a second repair on the extracted wires with new buffers
       and 18 nets routed again (28 minutes, detailed routing 25 minutes on
       fourteen threads), then GDS and views, full sign-off run, SIGNOFF
       PASS, 30 checks (see ``ninth_pass.rst``)
     - +23.3
     - 0
     - +0.2 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,581.7 (cells of the top alone)
   * - T30
     - ``kelso_vfu``
     - dde91f4, flow of bc42406 (repeaters halfway on long wires of the
       worst paths), on the views of L19
     - the last repair stage again on T28's database in the main
       checkout's build folder, to 6_final, then the flat timing check in
       func only; a probe, no sign-off run (see ``tenth_pass.rst``)
     - +16.3 (flat, func)
     - 0 (flat, func)
     - +1.1 (flat, FF)
     - 0
     - 0 from the router
     - not read
   * - L20
     - ``vfu_lane``
     - 196da9f, flow of 018774d, in a clone with an empty build folder
     - ``make signoff`` from RTL to GDS and views (42 minutes), full
       sign-off run, SIGNOFF PASS, 27 checks, lock not applicable in the
       clone; netlist, DEF and views equal L19's (see ``tenth_pass.rst``)
     - +16.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 3,531.2
   * - T29
     - ``kelso_vfu``
     - dde91f4, flow of bc42406 (the clone moved on from 018774d before
       the last repair stage), on the views of L20
     - the same ``make signoff`` from synthesis to GDS and views, full
       sign-off run, SIGNOFF PASS, 29 checks, lock not applicable in the
       clone and passed in the main checkout; every project check passes,
       flat setup +16.3 ps and hold +1.1 ps (see ``tenth_pass.rst``)
     - +23.1
     - 0
     - +1.1 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,583.3 (cells of the top alone)
   * - L21
     - ``vfu_lane``
     - 196da9f, flow of aafeebe, in a clone with an empty build folder
     - ``make signoff``, full sign-off run, SIGNOFF PASS, 27 checks;
       netlist and DEF equal L20's (see ``tenth_pass.rst``)
     - +16.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 3,531.2
   * - T31
     - ``kelso_vfu``
     - dde91f4, flow of aafeebe (build inputs of bc42406), on the views
       of L21
     - the same ``make signoff`` (2 h 43 min for both levels), SIGNOFF
       PASS, 29 checks, every project check passes; netlist and DEF equal
       T29's (see ``tenth_pass.rst``)
     - +23.1
     - 0
     - +1.1 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,583.3 (cells of the top alone)
   * - L22
     - ``vfu_lane``
     - 02b0321, in a clone with an empty build folder
     - ``make signoff``, full sign-off run; netlist and DEF equal L20's.
       The run failed the record check alone, since the figures of the new
       chaining bench landed in ``runs/signoff.csv`` one commit later
       (3d92cad)
     - +16.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 3,531.2
   * - T32
     - ``kelso_vfu``
     - 02b0321, on the views of L22
     - the same ``make signoff`` (2 h 44 min); netlist and DEF equal T29's.
       Record check failed as for L22, and the levels check with it, since
       the lane's report said FAIL; goals open (11 and 13 cycles); every
       project check passes. A second ``make signoff`` in the same clone at
       aa62d86 was cut off with the machine before any result
     - +23.1
     - 0
     - +1.1 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,583.3 (cells of the top alone)
   * - L23
     - ``vfu_lane``
     - aa62d86, in a clone with an empty build folder
     - detailed routing, stopped when 62ad2d1 changed the lane
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - L24
     - ``vfu_lane``
     - 62ad2d1 (low-half bypass), in a clone with an empty build folder
     - detailed routing (20%), stopped when the review's fault H1 changed the
       stream again; global route +2.2 ps setup, +6.1 ps hold after repair
       (see ``twelfth_pass.rst``)
     - +2.2 (global route)
     - 0
     - +6.1 (global route)
     - not read
     - not routed
     - not read
   * - L25
     - ``vfu_lane``
     - 0b200b1 (low-half bypass), in a clone with an empty build folder
     - ``make signoff`` to GDS and views, full sign-off run; SIGNOFF PASS,
       27 checks, in the record run on the same databases with the bench
       of a5add6f (see ``twelfth_pass.rst``)
     - +5.6
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 3,407.1
   * - T33
     - ``kelso_vfu``
     - 0b200b1, on the views of L25
     - the same ``make signoff`` (2 h 43 min for both levels); SIGNOFF OPEN,
       28 checks passed, the routed-B latency goal open (13 cycles), in the
       record run. Flat setup -22.4 ps at SS and flat core clock skew
       110.7 ps miss; every other project check passes
     - +14.1
     - 0
     - +2.8 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,638.2 (cells of the top alone)
   * - T34
     - ``kelso_vfu``
     - 0b200b1 with the lanes' branches delayed in the tree stage
       (uncommitted), on the views of L25, from T33's placement
     - last repair stage, stopped by a routing error (DRT-1231) that its
       handler could not parse; no final database (see
       ``twelfth_pass.rst``)
     - +8.7 (before routing the patch, flow constraints)
     - 0
     - +1.5 (FF, flow)
     - not read
     - not finished
     - not read
   * - L26
     - ``vfu_lane``
     - 0b200b1 (flow of 5ee3def, fixed outline)
     - one ``make signoff`` in a clone with an empty build folder; SIGNOFF
       PASS, 27 checks passed (sign-off with ``--record`` at 8e87b7b)
     - +19.2
     - 0
     - +1.6 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,430.0
   * - T35
     - ``kelso_vfu``
     - T34's database from the tree stage on, last repair stage of 5ee3def
     - last repair stage again: the new handler read the pin of DRT-1231
       from the log and routed its cell's nets again, and routing then held
       437 violations for 60 passes (see ``thirteenth_pass.rst``)
     - +8.7 (before routing the patch, flow constraints)
     - 0
     - +1.5 (FF, flow)
     - not read
     - 437 from the router
     - not read
   * - T36
     - ``kelso_vfu``
     - 0b200b1 (flow of 5ee3def, fixed outline, new trunk), on the views of
       L26
     - the same ``make signoff``; its last repair stage left 392 routing
       violations twice (partial and full re-route, 0696f3a), so fill and
       the final database come from the stage before it. SIGNOFF FAIL at
       8e87b7b: 26 checks passed, clock slew 64.9 ps against 60 at TT and
       four latency goals open, all in ``signoff/pending``. Flat setup
       +8.9 ps, flat hold +1.6 ps, flat core skew 69.6 ps; every project
       check passes
     - +22.1
     - 0
     - +2.9 (FF)
     - 0
     - 0 from the router of the routing stage, 0 at sign-off
     - 3,610.4 (cells of the top alone)
   * - L27
     - ``vfu_lane``
     - 175d0c9 (flow of d5e4cc6), a clone with an empty build folder
     - to GDS and views; SIGNOFF PASS, 27 checks passed, at 48d6c33 and
       again in ``make signoff`` at d5e4cc6 with ``--record``
     - +19.2
     - 0
     - +1.6 (FF)
     - 0
     - 0 from the router, 0 at sign-off
     - 3,430.0
   * - T37
     - ``kelso_vfu``
     - 175d0c9 (flow of db508e1 to 5_5, then d5e4cc6), on the views of L27
     - the slew stage's routed patch was stopped at 397 violations after its
       second pass; a new session read 389 on the 5_5 database with no
       change. Finished first from 5_5: setup -7.3 ps at sign-off on
       ``st_ready_i`` into ``inferred_clock_gate_59``, clock slew at TT
       passes. Then from the gate stage (that gate to SLVT in place):
       SIGNOFF OPEN at d5e4cc6, 27 checks passed, five latency goals open;
       every project check passes (flat setup +15.0 ps, flat hold +1.6 ps,
       flat core skew 91.9 ps)
     - +0.8
     - 0
     - +4.0 (FF)
     - 0
     - 0 from the router of the routing stage, 0 at sign-off
     - 3,662.4 (cells of the top alone)

Records: ``sizing.rst`` (the pipe count), ``placement.rst`` (runs L1 to T5),
``lane_route.rst`` (runs 5 to 7 of the lane's tree and routing, and the
sign-off run of L7), ``first_pass.rst`` (runs L8 and T8 and the trials of
the top's tree), ``second_pass.rst`` (run L9, and T8 from routing to
sign-off), ``third_pass.rst`` (runs L10 to L12, T9 and T10),
``fourth_pass.rst`` (runs L13 to L15 and T11 to T14), ``fifth_pass.rst``
(runs T15 to T17 and L16), ``sixth_pass.rst`` (runs T18 and T19),
``seventh_pass.rst`` (runs L17, T20 and T21), ``eighth_pass.rst`` (runs
T22 and T23, cut off, and L18 and T24), ``ninth_pass.rst`` (runs L19 and
T25 to T28), ``tenth_pass.rst`` (runs T30, L20, T29, L21 and T31), ``eleventh_pass.rst``
(the chained operand latency measured, and sign-off with that bench),
``twelfth_pass.rst`` (the low-half bypass, runs L22 to L25 and T32 to T34),
``thirteenth_pass.rst`` (fixed outlines, the top's trunk, runs L26, T35 and T36),
``fourteenth_pass.rst`` (BIST behind an accepted word, strict bench checks,
the top's gate stage, runs L27 and T37). The
pictures in
``pictures/`` show the placed and routed top of T37 and the placed and
routed lane of L27 (the routed lane is L26's file byte for byte), drawn by
``scripts/layout_picture.tcl`` at 0.2 um a pixel; L15 changes only the
lane's threshold-voltage flavours, so its layout is that of L12, and the
picture drawn from L16's final database is the same file byte for byte.
The placed top of T9 and the placed lane of L8 are in the history of the
placed pictures. The routed tops of T13, T17, T19, T21, T24 and T28 are in
the history of ``pictures/kelso_vfu_routed.png``; T19 swaps cells in place
on T18's layout, and its picture is T18's byte for byte. L17's databases
are L16's. The routed top of T29 and the routed lane of L12 (the lane's
layout up to L22) are in the history of the same files.
