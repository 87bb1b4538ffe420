Seventh pass: a clean build, an issue port fault and the store path's clock
===========================================================================

This record covers lane run L17 and top runs T20 and T21, all made by
``make signoff`` in one checkout that started empty, and the RTL change
and tests that came between them.

Lane run L17
------------

``make signoff`` was started in a fresh clone of 8f50bbe with an empty build
folder. The lane went from synthesis to GDS and views in 1 h 33 min
(detailed routing 66 min on eight threads). Every database from floorplan
to ``6_final.odb``, the LEF, the three timing views, the netlist and the
SDC views are byte for byte those of L16; the SPEF and the GDS differ only
in their time stamps (the GDS in its 182 BGNLIB and BGNSTR records). L16's
sign-off and figures therefore stand for L17. The run was then stopped as
the top's synthesis began, for the fault below.

The issue port took an operation with ``iss_ready_o`` low
----------------------------------------------------------

A bounded model check of the top's control (the cover task of the unit
idle proof below) reached a cycle in which the sequencer's issue queue took
an operation while ``iss_ready_o`` was low. The queue pushed on
``iss_valid_i && iss_ready_q``, while ``iss_ready_o`` is ``iss_ready_q``
ANDed with the AXI4-Lite reset pipeline, so that it falls in the first core
cycle after an AXI4-Lite reset is sampled. In that cycle an operation was
taken without a transfer at the port, and an issue unit that held
``iss_valid_i`` would issue it again. The load port already took its beats
on ``ld_ready_o``.

The push now takes ``iss_ready_o`` (143839f). The resets run gained twelve
trials in which four operations wait at the port as the AXI4-Lite reset
pipeline starts, from three core cycles before the first core cycle of
``aa+1`` to two after it (ee8d63c). With the old push, the run fails in its
first trial::

    ERROR cycle 1633 (1919.938 ns): completion of tag 15, which is not outstanding
    AXI reset trial 1 failed: stream offered from core cycle -3 of aa + 1, s_axi_aresetn low in 1 axi_clk cycles, 33 checks failed
    BENCH FAIL (33 of 8393 checks failed)

With the fix, all twelve runs pass at both levels, the top's coverage stays
at 99.4% of lines and 99.2% of branches, and its mutant check at 29 of 30
and 19 of 20. The bench did not reach the case before because the resets
run asserted ``s_axi_aresetn`` only while the issue port was idle. This is
the first RTL change since the freeze; the lane's RTL is unchanged.

Mutant survivors
----------------

``make formal`` proves by k-induction (30 steps, Yices, about 3 minutes)
that an idle sequencer with an empty register path leaves no load return
entry allocated, from every state reachable after a core reset, on the top
with its lanes, buffer macros and AXI4-Lite slave cut to free inputs. The
top's surviving mutant 109 removes exactly that term from the unit idle
signal, so no test can catch it. Its self-test spoils the sequencer's idle
output and sees the proof fail at step 17. The model and its helper
invariants are described in ``doc/formal.rst``.

The lane's surviving mutant 27 holds the lane's clock gates open. A bench
check that counted every gate's output edges while the unit is idle caught
it (768 edges in the ``axi`` run) and saw no idle edge in the twelve
unmutated runs, but it watches the gate cells from inside the design, which
the sign-off command's design check refuses (``bench/inside``). It was not
kept, and 27 stays a survivor.

Run T20: the top's tree after the RTL change
--------------------------------------------

T20 is the same ``make signoff`` started again in the same checkout at
ee8d63c: the lane's stages were up to date, and the top was built from
synthesis. It was stopped at global route, since the tree stage already
showed the top's registers later than in T18 (``4_1_cts``)::

    T18: core_clk 2826 registers, insertion 195.7 to 509.5 ps, mean 470.8 ps
    T20: core_clk 2826 registers, insertion 198.9 to 556.6 ps, mean 493.5 ps

Two causes were read from T20's tree database, with the flow's constraints
and placement wire estimates:

- The tree builder's clock net repair put a repeater (``wire4996``, SLVT
  BUFx12f) between the port and the tree's root buffer, which sat 35 um
  further south than in T18. The tree stage then moved it below the delay
  chain, so every top register had one more stage (26 ps). With the chain
  at its shortest (one buffer), the top's mean stayed 12.6 ps after the
  lanes'.
- The store data registers, below three gate levels, came up to 64 ps
  after the top's mean (latest ``st_data_o[0]`` at 556.6 ps), where T18's
  latest was 38.7 ps after it. Sign-off holds port registers to 58.8 ps of
  their mean.

The tree stage now takes such repeaters off the port net, and sends to
SLVT every tree buffer whose registers' mean arrival is more than 25 ps
after the top's mean and every leaf buffer with a register more than 35 ps
after it (e0b244c). On T20's placement the stage then gave 198.9 to 509.3
ps, mean 479.0 ps, with the lanes' registers at 481.5 ps; 18 buffers went
to SLVT.

Run T21
-------

T21 is the same ``make signoff`` started again at e0b244c, from the tree
stage on (the earlier stages' inputs are unchanged).

.. list-table::
   :header-rows: 1

   * - Stage
     - T18
     - T21
   * - tree stage: top registers, latest and mean (ps)
     - 509.5, 470.8
     - 509.3, 479.0
   * - global route and repair: setup WNS, hold WNS (ps)
     - -37.2, +9.3
     - -60.5, +2.1
   * - global route: top registers, latest and mean (ps)
     - 554.2, 511.2
     - 642.9, 522.6
   * - detailed route: time on fourteen threads, violations after the last iteration
     - 1 h 13 min, 0
     - 1 h 18 min, 0
   * - repair on extracted wires: setup WNS, hold WNS (ps)
     - -27.1, +2.5
     - -28.4, +4.5
   * - 6_final: setup WNS, hold WNS (ps)
     - -27.1, +2.5
     - +2.6, -2.3
   * - 6_final: top registers, latest and mean (ps)
     - 516.7, 480.6
     - 571.5, 495.2

The stage figures include the flow's 100 ps of extra setup uncertainty on
the lane clock pins. The tree stage's figures rest on placement estimates
of the wires, and they hid the cause. After global route the store data registers sat up to
120 ps after the top's mean. Their gates' leaves, dealt out again along
the 285 um north strip, still hung on the tree builder's branch buffers,
one of which (``clkbuf_1_0_0__18370_``, BUFx12f) drove eight leaves from
x = 20 to 169 um::

    clkbuf_1_0_0__18370_/Y    arrival 495.2 ps, slew  32.5 ps
    clkbuf_leaf_0__18370_/A   arrival 576.3 ps, slew 243.3 ps
    clkbuf_leaf_0__18370_/Y   arrival 631.9 ps, slew  49.4 ps

The same make run went on to sign-off. The detailed route was not
stopped, because the run is the clean build that this pass set out to
make, and its verdict is recorded whatever it is.

Sign-off of L17 and T21
-----------------------

The make run's sign-off of the lane passed every check but its record
check, which found the resets run's new bench figure missing from
``runs/signoff.csv``::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_axi_reset_waiting_operations
    SIGNOFF FAIL vfu_lane (not signed off): 26 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The figure was then written with ``--only bench --record`` at both levels
(165d342), and the lane's full sign-off at 165d342, on L16's databases,
which are L17's, gave ``SIGNOFF PASS vfu_lane: 28 passed``.

The top's sign-off (full with DRC, 33 minutes on eight threads) failed on
the store data registers' clock, and on the two records::

    fail setup/func/SS: -0.029747 ns (at least 0), st_ready_i to st_data_o[173]$_DFFE_PP_/D; 42 of 7424 endpoints miss, by 0.5929 ns in all
    pass hold/func/SS: 0.015898 ns (at least 0), u_store_path.spare_q[27]$_DFFE_PP_/QN to u_sequencer.elem_q[119]$_DFFE_PP_/SI
    pass hold/func/FF: 0.004534 ns (at least 0), u_store_path.spare_q[146]$_DFFE_PP_/QN to st_data_o[255]$_DFFE_PP_/SI
    fail port_skew/func/SS/core_clk: 0.07331 ns (at most 0.0588), st_tag_o[7]$_DFFE_PP_/CLK at 0.5336, mean 0.4603; 59 of 988 port registers over
    pass slew/func/TT: 50.05 ps (at most 60), u_load_buffer.g_macro[1].u_sram.write_data_i[3]$_DFFE_PP_/CLK; 0 of 3092 pins over
    pass drop/VSS 0.66635 % (at most 1.8), 4.2 mV at u_load_buffer.g_macro[3].u_sram.u_macro (304.38, 153.792)
    fail levels: vfu_lane: build/signoff/vfu_lane/report.json says FAIL
    fail cell_area_um2: 3663.8, recorded as 3557.1 (within 71.1)
    fail setup_slack_ns: -0.029747, recorded as 0.009716 (within 0.0235)
    SIGNOFF FAIL kelso_vfu (not signed off): 25 passed; failed: slack, clocks, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Port skew fails in func and capture at every corner (73.3, 74.3 and 75.9
ps at SS, TT and FF). The setup miss is on the store data registers'
enables from ``st_ready_i``, the thinnest path of T19 (+9.7 ps), whose
input budget counts from the port registers' mean and whose capture clock
is on the same store data tree. The repair on extracted wires tried
slower leaf buffers for seven of those leaves and kept none, since each
swap broke its setup or hold guard. The capture clocks of the 42 failing
endpoints were not read one by one. Power is
68.96 mW, with 297,979 um of wire, and the levels check fails only because
the lane's report in the same build folder said FAIL. DRC and LVS pass.
The top's figures in ``runs/signoff.csv`` are still T19's.

Branches above reclustered leaves
---------------------------------

The tree stage now takes the old branch buffers of a reclustered net out
and hangs its leaves from a binary tree of new BUFx12f buffers, each at
the centre of the leaves below it, with at most four leaves on a branch
net (71851ff). It was judged on T21's placement through global route, in
trial runs on two threads; a limit of seven leaves, which keeps the old
number of levels, was tried beside it:

.. list-table::
   :header-rows: 1

   * - Leaves on a branch net
     - as built (T21)
     - at most seven
     - at most four
   * - tree stage: latest and mean (ps)
     - 509.3, 479.0
     - 514.8, 488.2
     - 525.9, 493.9
   * - global route: latest and mean (ps)
     - 642.9, 522.6
     - 584.7, 540.5
     - 570.6, 529.0
   * - global route: setup WNS, hold WNS (ps)
     - -60.5, +2.1
     - -152.4, +7.4
     - -38.4, +7.3

With four leaves the spread after global route (41.6 ps from mean to
latest) is T18's (43.0 ps), but every top register sits about 18 ps later
than in T18: the store path's extra level raised the trim's target, and
the register delay chain is already at its one buffer. No run has been
routed with this stage yet.

The project's checks on L17 and T21, as the same make run ran them:

.. list-table::
   :header-rows: 1

   * - Check
     - T19
     - T21
   * - flat timing
     - pass: setup +7.4 ps, hold +3.2 ps
     - FAIL: setup -22.9 ps at SS in func and -21.2 ps in capture (29
       endpoints, ``st_ready_i`` into ``st_data_o[173]``); hold -2.0 ps at
       FF in every mode (3 endpoints, ``u_lane0/lx_elem_o[1]`` into
       ``u_sequencer.lx_elem_q[1]``); no pin over its slew limit
   * - clock insertion
     - pass: core 517.4 ps, skew 64.0 ps
     - FAIL: core 571.5 ps, skew 123.6 ps (top registers 448.0 to 571.5
       ps, lanes 460.3 to 509.3 ps); AXI 499.0 ps, skew 17.3 ps; means 10.5
       ps apart
   * - power ratios
     - pass: 11.5%, 22.6%
     - pass: idle 12.0% (4.763 of 39.532 mW), scalar 23.1% (9.116 mW)
   * - cell targets
     - pass: 99.0% gated, SLVT 18.5%
     - pass: 99.0% gated (14,632 of 14,780), SLVT 21.0% (28,540 of
       136,114 cells)
   * - IR sum at 1.25 times full load
     - pass: 1.13% (VDD), 1.18% (VSS)
     - pass: 1.16% (VDD), 1.18% (VSS)
   * - scan shift, four-state reset
     - pass
     - pass: all 74 chains give their pattern back; no control output
       unknown after reset

The make run ended with ``sign-off steps failed: 4`` (the lane's sign-off
on its record, the top's sign-off, flat timing and clock insertion). From
the first start to that end took 5 h 26 min, with a 10 minute stop before
T21; T21's build from the tree stage to its views took 2 h 1 min and the
sign-off steps 1 h 12 min.

What is open or was not run
---------------------------

- The top on the current RTL does not sign off. Its misses stand in
  ``signoff/pending``: setup, port register skew, flat setup and flat core
  skew from the store data registers' clock, flat hold on the lanes'
  exception summary into the sequencer (-2.0 ps), and the top's record.
- The branch tree of 71851ff has been judged through global route only,
  in trial runs on two threads; the flow runs global route on eight.
- The run was not one uninterrupted ``make signoff``: it was stopped and
  started again twice in the same checkout, which was moved forward each
  time (to ee8d63c, then e0b244c), and make redid only the stages whose
  inputs had changed. The lane's databases were made once, from 8f50bbe,
  whose lane inputs equal those of every later commit.
- The top's figures in ``runs/signoff.csv`` are still T19's.
