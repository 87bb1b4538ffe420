==========================
Kelso-VFU design review
==========================

The plan was reviewed twice against the requirements by working concrete cases
through it, and a later change to the lane's bypass once more. Every fault below
comes with the case that shows it. The fix is the rule now in the specification,
and the cover is the testbench run (``+test=NAME``), Murphi model or script that
checks it. Covers marked "not yet run" exist but have no result yet, and count
as open.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R1
     - A load into v8 streams while ``vmadd v4`` writes the same bank in the
       same cycles. With results first every load word took 7 cycles, and up to
       14 behind a routed B operand, against a limit of 6.
     - high
     - In-order beats skip the buffer (3 cycles). Load words always win the bank
       write port, and results wait in the result write queue with a pipe hold.
       Loads have their own crossbar.
     - ``+test=workload``, ``+test=conflicts`` (every beat's latency, colliding
       register pairs)
   * - R2
     - Beats returned 1, 0, 2 to 7 left every later beat at 7 cycles while loads
       streamed, and reversed beats left beat 7 at 13.
     - high
     - Only early beats are buffered, the buffer reads and writes one beat per
       cycle, and buffered beats drain back to back with ``ld_ready_o`` low.
       Latency counts from the predecessor's departure.
     - ``+test=loads`` (swapped, reversed and random orders back to back),
       ``model/load_return.m``
   * - R3
     - A dependent VMADD dispatched one cycle late read slot ``p`` at the edge
       that wrote it and got the old value. A routed B could not chain in under
       12 cycles.
     - high
     - A slot is read from the bank only with its pending bit clear, and the
       bypass covers it from the result register to the bank write without a
       gap. A read never meets a write of its row, and the bank wrapper asserts
       it. Routed B chains through the register path's chained transfer in 9
       cycles with one pipe, one over the limit (specified, not yet built).
     - ``+test=chaining`` (gaps of 0 to 9 cycles, conflict on the other
       operand, routed B), ``model/sequencer.m``. The routed-B latency is a
       miss, listed in the specification under Known misses and weaknesses.
   * - R4
     - ``core_rst_n`` with beat 7 outstanding. The port took beats in reset, and
       a stale beat after reset entered the reused entry. A store cut by reset
       was finished by the next store's beats.
     - high
     - ``ld_ready_o`` low in reset, load tags with an epoch, unfitting beats
       dropped and counted. Store beats carry tag, index and last, and the cache
       commits on the last beat.
     - ``+test=resets`` (reset mid-load and mid-store, stale beat in the first
       cycle after reset)
   * - R5
     - ``s_axi_aresetn`` alone in mid-load with pattern 5 reset the pattern
       table, and ``iss_ready_o`` stayed high. ``core_rst_n`` alone left the
       slave writing BIST control in reset.
     - high
     - Pattern, enables and rounding mode are copied at dispatch.
       ``iss_ready_o`` is low under either reset. Core-register accesses in core
       reset get SLVERR.
     - ``+test=resets`` (each reset alone, an access on each port in the first
       cycle after), ``+test=axi``
   * - R6
     - At power-up every lane root gate is closed, so the lane flops never see
       the reset.
     - high
     - Every gate with reset flops behind it is held open during its reset. The
       lane holds its root gate open for its own reset pipeline.
     - ``+test=resets`` on RTL and netlists, four-state reset simulation
       (``make reset-x-check``)
   * - R7
     - The divider register sat with the port registers at about 550 ps, which
       put ``axi_clk`` at 741 to 799 ps against 714.
     - medium
     - The divider is clocked from the trunk at 150 to 250 ps, and the
       phase arrives early enough for two registers.
     - clock insertion and skew script (``make clock-insertion-check``) on both
       routed levels: ``axi_clk`` at most 509.7 ps, its divider register at
       201.6 ps (runs L15 and T13)
   * - R8
     - One crossbar for loads, routed B and stores needed 16 crossbar cycles in
       every 8-cycle interval, halving throughput.
     - medium
     - Separate load and register paths. Stores and routed-B operations share
       the register path in dispatch order.
     - ``+test=workload`` (``madds_per_cycle`` with loads streaming),
       ``+test=stores``
   * - R9
     - A store of v4 right after the VMADD writing v4 stored the old slot. A
       store held by ``st_ready_i`` sent data written by a later load.
     - high
     - The S engine uses the pending bits and the bypass. A load waits while a
       store or arithmetic operation in flight reads its ``vd``.
     - ``+test=chaining`` (store and routed read right after the producer),
       ``+test=stores`` (back-pressure with a later load of the register)
   * - R10
     - Beats 0 to 3 came at once and 4 to 7 twenty cycles later. A chained
       consumer read slot 4 before it was written.
     - high
     - Each lane's streams wait on the pending bit of every slot, so a consumer
       can never overrun its load.
     - ``+test=loads`` (stalled second half, chained VMADD),
       ``model/sequencer.m``
   * - R11
     - HFP VMADD with a = b = ``41000001``, c = ``35FFFFFF`` gave ``37100000``
       instead of ``3710FFFF``, because C was aligned by its raw exponent.
     - high
     - HFP operands are prenormalized in M1. The specification states the
       exact rule with worked cases.
     - ``+test=arith`` (unnormalized HFP operands, the worked cases)
   * - R12
     - After VMADD to v4 and a load to v4, a held result register still matched
       v4 slot 7 and was bypassed to a later reader.
     - medium
     - The result register is a bypass source only in the cycle in which it is
       new, the queue entries only while queued.
     - ``+test=chaining`` (a load between producer and consumer)
   * - R13
     - With one load per VMADD in the same dispatch slot, full load ran at 4
       multiply-adds per cycle.
     - medium
     - One operation dispatches per cycle, so loads and stores go out between
       multiply-adds.
     - ``+test=workload``

Smaller points
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Point
     - Severity
     - Fix or reason for none
     - Cover
   * - P1
     - Beat layout and the time of allocation were open.
     - low
     - Element ``k`` in bits ``32k+31:32k``, beats 32-byte aligned, entry
       allocated when the issue link accepts the load.
     - ``+test=loads``
   * - P2
     - Two operands naming one register took two reads.
     - low
     - They share one read.
     - ``+test=conflicts``
   * - P3
     - The buffer macros were drawn turned.
     - low
     - Pins are on M4 on the west edge, so the macros are only mirrored.
     - floorplan check (``make vfu_lane-floorplan-check``, ``make kelso_vfu-floorplan-check``)
   * - P4
     - The bank read margin rests on a typical-only macro view.
     - low
     - Every margin that uses it is marked as an estimate. No test can remove
       this.
     - none
   * - P5
     - The dispatch interval was stated for two pipes only.
     - low
     - It is ``16 / MADD_PIPES`` cycles.
     - ``+test=workload``
   * - P6
     - BIST could start under traffic.
     - low
     - BIST starts only when idle and holds ``iss_ready_o`` low.
     - ``+test=bist``
   * - P7
     - A lane without elements could leak a stale summary.
     - low
     - Every lane that takes an arithmetic operation reports it once, and only
       lanes holding active elements are merged.
     - ``+test=exceptions``
   * - P8
     - AXI chains shift at half rate, gates lacked a test enable, and the
       constraints could have fixed ``scan_en`` and ``test_mode``.
     - low
     - AXI chains hold at most 200 flops, gates take ``scan_en``, and the
       constraints leave both pins free.
     - scan shift simulation (``make scan-shift-check``), sign-off timing in ``shift``
   * - P9
     - The macro Liberty charges about 4.6 mW at 850 MHz.
     - low
     - Power runs use a copy without the internal energy and add the specified
       1.0 mW.
     - sign-off power runs
   * - P10
     - The lane's 330 ps of clock insertion does not hold in RVT.
     - low
     - The clock tree is LVT.
     - clock insertion and skew script (``make clock-insertion-check``) on both
       routed levels: ``core_clk`` at most 522.6 ps with the lanes' trees
       LVT, skew 70.6 ps (runs L15 and T13)
   * - P11
     - Hold buffers at the macro inputs were missing from the cell count.
     - low
     - About 14,000 cells over the design, budgeted outside the logic
       estimates. A budget, not a test.
     - none

Second review
=============

The second review took the revised plan, with the lanes' pending bits, the
result write queue and the load return buffer's drain, through the same kind of
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - S1
     - The scoreboard let a younger write pass older reads and writes. A load to
       v1 overwrote v1 while an older VMADD still read it, and a VMADD result in
       v1 was replaced by the late beats of an older load to v1.
     - high
     - WAW and WAR dispatch rules for loads and stores. A load waits while an
       in-flight operation writes or reads its ``vd``, and an arithmetic
       operation while an in-flight load writes its ``vd`` or an in-flight
       store reads it. Two arithmetic operations on one register are ordered
       by the lanes (promotion, pending bits and result write queue), so an
       accumulate chain no longer waits for each operation to complete
       (specified, not yet built).
     - ``+test=chaining``, ``+test=loads``, ``model/sequencer.m``
   * - S2
     - With one epoch bit, a beat of a load cancelled by ``core_rst_n`` entered
       a later load after two reuses of its entry.
     - high
     - The issue unit does not reuse the entry of a cancelled load until the
       cache has returned or discarded all its beats.
     - ``+test=loads`` (two reuses), ``model/load_return.m``
   * - S3
     - A result that lost the bank write port to a load word was overwritten in
       its register by the next result at an operation boundary.
     - high
     - Results pass a four-entry result write queue that the bypass sees and
       that drains up to two entries per cycle. The pipes are held one edge
       early, before it can overflow.
     - ``+test=conflicts``
   * - S4
     - The ``axi_phase_i`` port register was on a chain, so scan data drove
       ``axi_clk`` during shift.
     - high
     - The port register stays off the chains with the divider register.
     - scan shift simulation with non-alternating data (``make scan-shift-check``)
   * - S5
     - ``axi_clk`` rose one core cycle after the edge that ``axi_phase_i``
       announced, out of phase with the AXI4-Lite master.
     - high
     - ``axi_phase_i`` is launched two core edges ahead of the ``axi_clk`` edge.
     - ``+test=axi`` with an independent master clock
   * - S6
     - Draining the load return buffer broke the six-cycle load latency while
       loads streamed, since new beats kept taking the crossbar.
     - medium
     - ``ld_ready_o`` is low while buffered beats drain, and a buffered beat's
       latency counts from its predecessor's departure.
     - ``+test=loads``

Review of the low-half bypass
=============================

The lane's bypass of a low half alone (62ad2d1) changes the collectors, the
bypass sources and the pipe issue rule, so it was taken through the same kind
of cases, in simulation where marked and otherwise by reasoning. No case gave a
wrong operand, a deadlock or a lost collector entry in the lane as built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - H1
     - A routed B walk that met a low-half source for its register took the
       routed word and entered the refill state, which it never left, and
       requested bank reads for the rest of the operation. Shown with the stream
       module alone. In the lane a routed operand's register has no writer in
       flight, so no sequence was found that reaches it.
     - low
     - A stream takes a half only while it reads the banks (0b200b1).
     - None at lane level, since the lane cannot reach the case. The module
       case was not kept.
   * - H2
     - A producer of 7 elements and a consumer of 8: the consumer's last slot
       in lane 3 gets the low half in 8 cycles, but the high half is the
       register's old contents and waits for the bank write, the pending bit
       and a bank read. The consumer completes 10 cycles after the producer
       (simulated).
     - medium
     - A pending bit for each half, bank reads of the halves whose bits are
       clear, and a one-pipe lane that takes first whichever element of a slot
       is ready, so the consumer takes 8 cycles (specified, not yet built).
     - ``+test=chaining`` (``chained_longer_consumer_latency``, judged by its
       goal against 8 cycles, which the RTL of 0b200b1 misses at 10 and 11)
   * - H3
     - The specification said a stream starts its next operation when it takes
       the last slot, and that a source's half valids are always the word's
       mask. After a half take on the last slot the start waits for the refill,
       and the early low result carries the low half alone on a full word.
     - low
     - The specification's streams and bypass sections were corrected.
     - none (text)


Review of the operand latency rules
===================================

The rules for the operand latencies (a pending bit for each half, arithmetic on
one register ordered by the lanes, and the chained routed B) were taken through
chaining, accumulate, stall and routed cases cycle by cycle, by reasoning on the
specification only, since the RTL for them is not yet written. Resets in either
domain, loads to a register being read and bank conflicts gave no fault beyond
the ones below. Cycle ``t`` is the cycle at whose end the first producer's last
element goes into M1, as in the specification's latency tables.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - L1
     - One pipe. ``vmadd v24 = v1 * v2 + v3`` (``vl`` 7), then ``vmadd v25 =
       v24 * v5 + v6`` (``vl`` 8), then ``vmadd v26 = v25 * v7 + v8`` (``vl``
       8). In lane 3 the second operation issues element 7 first (end of
       ``t+1``) and element 6 last (end of ``t+8``). The bypass text made the
       result word of ``(v25, 0)`` valid in the cycle in which the high result
       arrives, ``t+8``, which is the cycle in which the third operation's
       stream A first looks up ``(v25, 0)``. It takes a word whose low half is
       the assembly register's stale contents, so element 6 of ``v26`` is
       wrong. The register path budget also gave the assembly register a
       multiplexer on the low half only.
     - high
     - The result word is valid in the cycle in which the second result of the
       slot arrives, and either half comes from the assembly register when its
       element went first. Both are now in the specification (Operand latency
       change, Rules and Budget of the chained transfer).
     - ``+test=chaining`` (``high_first_slot``: the three operations above,
       and the same pair followed by ``vmadd v27 = v9 * v25 + v10`` with routed
       ``vb``, pattern 0, ``vl`` 8, in both formats). Every bank write and a
       store of each result are checked against the reference model. It
       passes on the current RTL, which predates the change and cannot show
       the fault.
   * - L2
     - Chained transfer with an S queue that is not as ``chain_q`` predicts.
       (a) Two pipes: ``vmadd v24 = v1 * v2 + v3`` (``vl`` 16), then ``vmadd
       v25 = v4 * v24 + v5`` with routed ``vb`` (pattern 0, ``vl`` 16). Slot 0
       chains in ``t+7`` with every S queue empty. The text said that
       ``rd_ready_i`` pops the S queue as before, which on an empty queue is
       either ignored or an underflow. Ignored, the stream's take leaves slot
       0's word in the queue and it crosses again as beat 1 in ``t+8``, so
       elements 8 to 15 of ``v25`` are wrong. (b) One pipe:
       ``vload v26`` with its beat 0 held by the cache, ``vmadd v24 = v1 * v2 +
       v3`` (``vl`` 64), ``vmadd v25 = v26 * v24 + v5`` with routed ``vb``
       (``vl`` 64). The B collectors fill with beats 0 to 2, the chain of slot
       3 is refused and its word waits complete at the head while slot 4's low
       result is taken. A ``chain_q`` for slot 4 that assumes the head leaves
       sends slot 3's low half with slot 4's high half as beat 3 in the cycle
       after the last refusal, once beat 0 of the load lets the consumer pop.
     - medium
     - With the queue empty, the take of the chained word and the pop cancel.
       ``chain_q`` takes ``rd_ready_i`` of the deciding cycle at its input, a
       path that ends at no S queue register or clock gate and is timed at the
       lane's placement. If it misses, ``chain_q`` is set only where the
       conditions hold whether or not the head leaves, at one cycle on the
       beats that follow. Now in the specification (Operand latency change,
       Chained transfer).
     - ``+test=chaining`` (``chain_into_empty_queue``: case (a), and
       ``held_load_beat_chain``: case (b) with beats 1 to 7 at once and beat
       0 offered 0 to 31 cycles after the consumer is accepted, both in both
       formats). Dispatch is not seen at the ports, so the sweep covers 20
       cycles after it only if dispatch follows acceptance by at most 12
       cycles, as the dispatch rules give here. Every bank write and a store
       of each result are checked against the reference model, and a routed
       word only through the results. Case (a) runs at the built pipe count
       of one, since the bench cannot set ``MADD_PIPES``, so the two-pipe case
       is not run. Both pass on the current RTL, which predates the change.
   * - L3
     - ``vmadd v1 = v2 * v3 + v4`` with routed ``vb`` (pattern 0, ``vl`` 1),
       then ``vmadd v1 = v5 * v6 + v7`` (``vl`` 8). Lane 1 holds no active
       element of the first operation, which sets no pending bit there and
       passes one word with an empty mask. The text held that word in the queue
       until an edge after its operation's set, and counted it for the
       promotion of the second until it was written. Read as a bank write, it
       is never written, and the second operation is never promoted in lane 1,
       so neither completes.
     - medium
     - A word with an empty mask counts until it leaves the result write queue,
       and an operation without active elements has its set edge one edge
       after its promotion. Now in the specification (Operand latency change,
       Rules).
     - ``+test=chaining`` (``empty_mask_writer``: the two operations above,
       then ``vmadd v1 = v8 * v9 + v1`` (``vl`` 8), in both formats). The three
       must be done within 400 cycles, and the run's watchdog stands behind
       that. Every bank write and a store of ``v1`` are checked against the
       reference model. It passes on the current RTL, which predates the
       change.
   * - L4
     - Register path budget. The measured S queue head path spends 112 ps
       from its register to ``rd_data_o`` over at most 14 um (206 ps with
       94 ps of clock to output), and the specification's own second attempt
       counts 240 ps for a register beside the pins and one multiplexer. The
       estimate of 255 to 300 ps for two multiplexers and up to 65 um from the
       result register counted 31 ps for the same stretch. Counted as
       measured, the lane output takes 276 ps and about 320 ps with the longer
       wire, 10 ps inside its 330 ps budget, not the 30 ps margin claimed.
     - medium
     - The split keeps its budgets, since the total is 969 to 1,013 ps against
       1,141 ps. The estimate, the margins and the known weakness are
       corrected in the specification, and the lane output is named as the
       part at risk. Only placement can settle it, so there is no further fix.
     - The port timing script on the lane's first placement, path from the
       result and assembly registers to ``rd_data_o`` at SS (not yet run).
