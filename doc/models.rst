Murphi models of load return and chaining
=========================================

We check two parts of the sequencer and lane protocol with the Rumur model checker before
their RTL exists: the load return buffer with its load port, and the chaining scoreboard with the
lane pipeline behind it. Both models are written from the specification's top and lane rules and
from the architecture's Sequencer, Load return buffer, and Pipeline and latency sections. Each model is run at the smallest
size at which requests collide, in several configurations. ``model/run.sh`` builds and runs them all.
A configuration either must pass or must stop on a named counterexample, and the script exits
non-zero on any other outcome, including a build error, a missing tool or a time-out (300 s per run).

Load return buffer (``model/load_return.m``)
--------------------------------------------

The model advances one clock edge per ``cycle`` rule. The actors are:

- The issue unit. It sends a VLOAD naming an entry and the epoch it keeps for that entry, and it
  flips the epoch at each use. It reuses an entry only after the buffer has freed it. This is earlier
  than the completion it really waits for, so the model allows more than the real unit does. With
  the drain rule switched on, it does not reuse an entry and epoch while a beat of a cancelled load
  with that tag is still in the cache or on ``ld_valid_i``.
- The cache. It returns any beat it holds in any order, holds ``ld_valid_i`` until the beat is
  taken, keeps beats of cancelled loads and may return or discard them at any time.
- The load port. ``ld_ready_o`` is a register that is low in reset, for two cycles of reset
  pipeline, and in the cycle after a buffered beat was deliverable. This is the earlier ready rule,
  not the one the RTL now has (see Port register and buffer read on one crossbar).
- The buffer. A taken beat sits one cycle in the port register and is then dropped (tag not
  allocated with that epoch, index at or above ``nbeats``, index already received), sent straight
  to the crossbar (load dispatched, next beat, and the crossbar not busy with a buffer read), or
  written to its row. A buffer read is launched in the cycle a buffered beat is deliverable and
  uses the crossbar in the next cycle. The read arbiter may pick either entry. The entry frees when
  its last beat reaches the lanes.
- Dispatch of a load to the lanes, at any time after acceptance.
- Core reset, which cancels every load and clears the buffer. Beats of the cancelled loads stay in
  the cache and on the port.

Every beat carries a ghost bit that marks it as sent for a cancelled load. The checks are:

- A beat reaches the lanes only for an allocated, dispatched entry, with that entry's epoch, and
  never with the cancelled bit set.
- The beats of a load reach the lanes in element order, each once, and a load completes with none
  of its beats left in the cache.
- A beat of a live load is never dropped, since the cache does not send it again.
- A buffer row is never overwritten, and only one beat uses the crossbar per cycle.
- An entry is owned by one load, and ``ld_ready_o`` is low in reset.
- Progress. After the last reset, every state can reach one with no live load (a Rumur liveness
  property).

The sizes are two entries, up to three beats per load (``nbeats`` of 1 to 3), one epoch bit, one
load port, and at most one cancelled beat per tag and index in the cache. At most two resets are
allowed per run. Entries are a scalarset, so the two entries are reduced by symmetry. The model
leaves out beat data, the crossbar pattern, the lanes' bank writes (the lanes are a sink that
checks order), latency bounds and the DROPPED_BEATS counter. Four covers make sure that the runs
reach a cancelled beat on the port after a reset, a beat buffered before its load dispatched, a
port beat meeting a buffer read, and both entries deliverable at once.

Sequencer and lane pipeline (``model/sequencer.m``)
---------------------------------------------------

The model holds one lane, since the four lanes work in lock step and take the same decisions. It
contains the issue queue head, the in-flight table, the specification's WAW and WAR dispatch rules,
the pending bits, the A, C and S streams with their bank reads (one per bank per cycle, A before C
before S, two streams naming one slot share a read), the collectors, a pipe, the result register,
the result write queue and the lane input register. Loads and stores are dispatched beside
arithmetic. A bypass is taken from the result register in its first cycle only, from any write
queue entry, and from the lane input register. A bank read lands in its collector one edge later.
The load word always wins its bank's write port, a queued result waits, and the pipe is held when
the result register is full, the queue is full and its head cannot write. The top may send the next
word of any dispatched load in any cycle, and ``st_ready_i`` is free in every cycle. An arithmetic
op reads A and C (B is left out; it would be a third stream under the same rules).

Each write carries a version number. At dispatch, which is in program order, each operand slot
records the version that the newest older write of that slot gives it, and each written slot gets
the next version. Versions are kept relative to the bank's, so that runs that differ only in their
history meet in one state. The checks are:

- Data. Every operand read and store read, from a bank or a bypass, gets the version it recorded.
- Order. Every bank write of a register slot carries the next version of that slot.
- Ownership. There is at most one in-flight writer per register, or, with arithmetic ordered by
  the lanes, a load is the only in-flight writer of its register.
- Bypass. At most one source holds a slot that a stream looks up.
- Bits before writes. No result is written before its op's pending bits are set.
- No lost result. A result never finds the write queue full, and when an arithmetic op completes,
  every slot it wrote holds its version.
- A bank read never meets a write of the same row at the same edge.
- Deadlock. Rumur's stuttering check reports a state in which no rule changes anything.

Covers make sure that each run reaches the cases of the design review. These are a consumer
reading a register that its producer still writes, operands offered by the result register in its new cycle, by the
write queue and by the lane input register, a store reading a register that its producer still
writes, a store held by back-pressure while a load of its register waits at the queue head, a load
waiting for an older arithmetic op that still has to read its register, an arithmetic op waiting
for an older load that still writes its register, an arithmetic op reading its own destination, a
result held in the result register, and a write queue head refused by a load word with a result
behind it. The issue unit sends any op at any cycle, so a consumer follows its producer after any
gap. The sizes are:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Registers
     - 3, 2, or 1
   * - Slots per register, banks
     - 2, 2 (bank ``(v + p) mod 2``)
   * - In-flight table
     - 3, 2, or 4 with one register
   * - Issue queue
     - head only
   * - Collectors A, C and the S queue
     - 2 each
   * - Result write queue
     - 1, or 2
   * - Pipe
     - one stage and the result register
   * - Op length
     - 1 or 2 slots

The model leaves out B and routed B (and with them the register path and ``xb_*``), the second pipe,
half-word masks and with them the bypass of a low half alone (every load word and result is a full
word),
exceptions, the completion port and the load return buffer. Only the head of the issue queue takes
part in a dispatch decision, so the entries behind it are left out. The pipe is folded from seven
stages into two. The full size (three registers, three in-flight ops, a write queue of two) did not
finish in 300 s (over 54 million states with ops of one or two slots, 36 million with two-slot ops
only, both still growing), so it is split into the runs below. With two registers, or with two
in-flight ops, only one load can write a register other than the arithmetic op's, and a write
queue of two never filled (the held-result cover was not hit with two registers, three ops and a
queue of two). The hold path is therefore checked with a write queue of one.

Lane as built
~~~~~~~~~~~~~

A fifth configuration of ``model/sequencer.m`` (``OWN_PENDING`` set to 4) follows the lane's
rules as the RTL implements them. The top and the datapath are kept from the configurations
above, and these parts are replaced:

- The lane op queue (two entries) takes arithmetic ops and stores in dispatch order, and
  ``op_ready_o`` is high while it has room. A load sets its pending bits at the accepting edge and
  does not enter the queue.
- The queue head enters the next-op register when the register is empty or its op is promoted in
  the same cycle, and when the issue queue (two ops from entry to last pipe issue) has room.
- The A and C streams each take the next op in the cycle in which they have taken the current
  op's last slot, so that the two streams may work on different ops. The op is promoted when both
  have started, and its ``vd`` bits are set at the edge after promotion.
- A stream ignores the pending bits of its own op's ``vd`` only.
- A store leaves the op queue into the S job queue (two entries) only when the next-op register is
  empty and the job queue has room. The S stream starts a job in the cycle in which it takes the
  previous job's last slot.
- The top's WAR rule holds an arithmetic op, as well as a load, while an in-flight arithmetic op
  reads its ``vd``. Loads and stores no longer block once they are done, and an arithmetic op
  blocks until its last result is written.

Routed B is modelled on the C operand, since the model has no B stream. A routed op pushes an S
job for its ``vc`` at the edge at which it enters the next-op register, the S stream reads those
slots under the pending and bypass rules (ignoring the bits of ``vc`` when it equals ``vd``), and
the words leave the S queue in order with the stores. A word crosses the register path only while
the op's C stream is started in routed mode and collector C has room, waits one edge in the staging
register and then enters collector C. The top's readiness is free in every cycle, in the same way
as ``st_ready_i``. The words go back to the lane that read them, since the model has one lane.

A sixth setting, ``STORE_WAITS: false``, lets a store leave the op queue whatever the next-op
register holds. It removes the rule that orders stores behind the pending bits of earlier
arithmetic ops and is run to show that the rule is needed.

Arithmetic ordered by the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ARITH_ORDER`` (the default; the as-built runs set it false) the model follows the
specification's rules for two arithmetic ops on one register:

- The top holds no arithmetic op for another. A load waits for every in-flight writer or reader of
  its ``vd``, and an arithmetic op for an in-flight load of its ``vd`` or store of it.
- The op in the next-op register is promoted only once no older arithmetic op of the lane is still
  in the table with the same ``vd`` (``PROMOTE_WAITS``). The older op leaves the table at its last
  bank write, and promotion may come at that edge.
- A stream waits on the bits of its own op's ``vd`` until the op is promoted
  (``OWN_AFTER_PROMOTE``). The S reads of a routed op do the same for its ``vc``.
- A result leaves the write queue only in a cycle after the one in which its op's bits were set
  (``WRITE_WAITS``).

Each of the three lane rules can be turned off on its own, and those runs must stop on a
counterexample.

Results
-------

The runs below were measured with 4 threads. The whole script took 15 min 47 s. A run that stops on a counterexample explores a
different number of states each time, since the threads race to the first error.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - States
     - Time
   * - ``load_return_b2_resets2``
     - drain rule, 2 beats, 2 resets, with liveness
     - pass
     - 578,157
     - 10 s
   * - ``load_return_b3_resets1``
     - drain rule, 3 beats, 1 reset, safety only
     - pass
     - 10,525,858
     - 87 s
   * - ``load_return_no_drain_rule``
     - epoch flip only, 1 reset
     - counterexample, as expected
     - 84,792
     - 0 s
   * - ``load_return_early_reuse``
     - issue unit names an allocated entry
     - counterexample, as expected
     - 2,390
     - 0 s
   * - ``load_return_port_first``
     - port beat goes straight whatever the buffer read does
     - counterexample, as expected
     - 1,621
     - 0 s
   * - ``sequencer_pending_as_written``
     - bits set at acceptance, no exemption
     - deadlock, as expected
     - 148,283
     - 0 s
   * - ``sequencer_own_pending_only``
     - an op ignores its own pending bits only
     - deadlock, as expected
     - 6,051,287
     - 27 s
   * - ``sequencer_pending_at_engine_take``
     - bits set when the engine takes the op, own ``vd`` exempt, 4 ops, 2-slot ops
     - counterexample, as expected
     - 2,258,201
     - 12 s
   * - ``sequencer_ops3_regs2``
     - pending rule below, 3 ops, 2 registers, write queue 1
     - pass
     - 4,201,625
     - 29 s
   * - ``sequencer_ops2_regs3``
     - pending rule below, 2 ops, 3 registers, write queue 1
     - pass
     - 7,955,245
     - 60 s
   * - ``sequencer_ops3_regs2_queue2``
     - pending rule below, 3 ops, 2 registers, write queue 2, no hold covers
     - pass
     - 4,197,125
     - 33 s
   * - ``sequencer_built_ops3_regs2_routed``
     - lane as built, routed B, 3 ops, 2 registers, write queue 1, 2-slot ops
     - pass
     - 2,653,623
     - 19 s
   * - ``sequencer_built_ops3_regs2``
     - lane as built, no routed B, 3 ops, 2 registers, write queue 1
     - pass
     - 4,554,025
     - 33 s
   * - ``sequencer_built_ops2_regs3``
     - lane as built, no routed B, 2 ops, 3 registers, write queue 1
     - pass
     - 6,234,283
     - 48 s
   * - ``sequencer_built_store_passes_next_op``
     - lane as built, a store may pass an op in the next-op register, 3 ops, 2 registers
     - counterexample, as expected
     - 176,736
     - 1 s
   * - ``sequencer_ordered_ops3_regs2``
     - arithmetic ordered by the lanes, no routed B, 3 ops, 2 registers, write queue 1, 2-slot ops
     - pass
     - 2,616,939
     - 21 s
   * - ``sequencer_ordered_ops2_regs3``
     - arithmetic ordered by the lanes, no routed B, 2 ops, 3 registers, write queue 1
     - pass
     - 15,205,181
     - 126 s
   * - ``sequencer_ordered_ops2_regs3_routed``
     - arithmetic ordered by the lanes, routed B, 2 ops, 3 registers, write queue 1, 2-slot ops
     - pass
     - 29,167,699
     - 221 s
   * - ``sequencer_ordered_ops4_regs1_routed``
     - arithmetic ordered by the lanes, routed B, 4 ops, 1 register, 5 versions
     - pass
     - 2,389,797
     - 24 s
   * - ``sequencer_ordered_own_register_exempt``
     - as above, own ``vd`` exempt before promotion, 3 ops, 2 registers
     - counterexample, as expected
     - 338,614
     - 1 s
   * - ``sequencer_ordered_promotion_without_wait``
     - as above, promotion does not wait for an older writer, 3 ops, 2 registers
     - counterexample, as expected
     - 759,198
     - 3 s
   * - ``sequencer_ordered_write_before_bits``
     - as above, a result may leave the write queue before its bits are set, no routed B
     - counterexample, as expected
     - 1,105,089
     - 6 s
   * - ``sequencer_ordered_store_passes_next_op``
     - as above, a store may pass an op in the next-op register, 3 ops, 2 registers
     - counterexample, as expected
     - 1,344,797
     - 6 s

The as-built runs were split by time. The routed run keeps three ops but only two-slot ops. The
same run with ops of one or two slots passed once on its own (25,384,699 states in 227 s), which
is too long for the script, and with three registers and two ops no verdict came within 300 s (over
40 million states). The two runs without routed B take ops of one or two slots. At three ops and
two registers the A and C streams never worked on different ops, so that cover is removed there, and
the case is reached in the other two passing runs.

The three-beat load return run checks safety only. Rumur's liveness pass did not finish on its
21 million states (with the liveness bookkeeping) in 240 s. Liveness is therefore checked with two
beats.

Findings
--------

Cancelled loads and entry reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the epoch flip alone, the checker finds the case of a load cancelled with its beats
outstanding. One trace is:

#. Load A takes entry 1 with epoch 0 and three beats. The cache puts beat 2 on the port.
#. Core reset cancels A. Beats 1 and 2 are still in the cache or on the port.
#. Load B reuses entry 1 with epoch 1, gets its beat and completes. The entry frees.
#. Load C reuses entry 1 with epoch 0 and two beats.
#. The cache returns A's beat 1. Its tag matches C's entry and epoch, so it is taken and written to
   C's row 1.
#. C's own beat 1 arrives, is found already received and is dropped. C can never complete, and
   A's data would have gone into C's register.

Depending on thread timing, the same configuration may instead stop when A's beat reaches the
lanes as C's. We saw that trace too (A on entry 1 with epoch 1 is cancelled, B uses epoch 0 and
completes, C uses epoch 1, and A's beat 0 is delivered as C's beat 0). With the drain rule both
passing runs hold. The rule to state is:

- The issue unit must not reuse an entry with an epoch while any beat of a cancelled load with the
  same entry and epoch is still in the cache or on ``ld_valid_i``. A beat counts as returned when
  ``ld_valid_i & ld_ready_o`` has taken it.

The integration notes state a stricter form, in which a cancelled load's entry is not reused at
all until its beats are gone. The model shows that keying the wait on entry and epoch is enough,
and that either form must count the beat on ``ld_valid_i`` as not yet returned. The epoch bit then
saves one wait. The first reuse after a reset may follow at once, since it has
the other epoch, and only the second waits for the drain. The model keeps the issue unit's epoch
bits through a reset. We did not check an issue unit that clears them.

An earlier version of the model counted only beats in the cache and not the beat held on
``ld_valid_i``. The checker then found a beat that was on the port through the reset being taken in
the cycle the reused entry was allocated. So the rule has to name the port as well.

VLOAD naming an allocated entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification lets a VLOAD that names an allocated entry wait at the queue head until the
entry frees, although the integration notes forbid the issue unit to send one. The checker shows
that the fallback loses the load:

#. Load X is accepted on entry 0 with epoch 0.
#. Load Y names entry 0 with epoch 1 and waits at the queue head. The cache already has its request.
#. Y's beat arrives while entry 0 is still allocated with epoch 0, so it is dropped. Y can never
   complete.

The port cannot hold Y's beats either, since that would stop every other load. So:

- Sending a VLOAD that names an allocated entry is a protocol error of the issue unit, not a case
  that the unit absorbs. The issue unit reuses an entry only after the load's ``cpl_valid_o``,
  and the buffer frees the entry no later than that completion.
- The cache must not return a beat before the issue link has accepted its VLOAD (the model starts
  the access at acceptance). A beat ahead of its allocation is dropped and lost in the same way.

Port register and buffer read on one crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ld_ready_o`` is a register, so it still stands high in the cycle in which a buffered beat first
becomes deliverable. The checker finds the following:

#. Load X's beat 0 arrives before X is dispatched and is written to the buffer.
#. X is dispatched. Beat 0 is now deliverable and its read is launched, but ``ld_ready_o`` is still
   high from the cycle before, and beat 1 is taken.
#. In the next cycle beat 0 comes out of the buffer onto the crossbar, while beat 1 sits in the
   port register as the next beat of a dispatched load and would go straight to the crossbar as
   well.

One of these rules is needed:

- A beat in the port register goes straight to the crossbar only when no buffer read uses the
  crossbar in that cycle. Otherwise it is written to the buffer and drains from there.
- Or ``ld_ready_o`` is computed from the next state, so that it is low in every cycle that begins
  with a deliverable buffered beat.

The RTL has both. The port register still yields to a buffer read, and ``ld_ready_o`` is now
computed from the next state, with a one-cycle lookahead on the taken beat, so that the port
register is empty whenever a buffer read owns the crossbar (the specification's Draining section).

The model checks the first rule with the earlier ready rule, which let more beats in, since it took
a beat in the cycle in which a drain starts. That is how the model reaches the port beat meeting a
buffer read, a case the RTL no longer has. Its read arbiter may pick any deliverable entry, so the
RTL's drain order is among its choices. For the results this means:

- The passes show that the yield rule and the free arbiter keep order, rows and the crossbar safe
  for the beats that the earlier ready rule admits.
- They say nothing about the ready register as built. The two rules do not close the port in the
  same cycles. The earlier rule stays low for one cycle after a drain ends, where the RTL may take
  a beat, so not every trace of the RTL is among the model's.
- No run with the RTL's ready rule, or with ``ld_ready_o`` free outside reset, has been made.

Pending bits
~~~~~~~~~~~~

With pending bits set at op acceptance and every stream waiting for a clear bit, the checker finds
a deadlock at once:

#. A one-slot VMADD that writes v0 and reads v0 as A and C is dispatched and sets
   ``pending[v0][0]``.
#. Its A stream wants v0 slot 0. No bypass holds it, and the pending bit is set, so the stream
   waits for a write that only the op itself can make.

Every accumulating multiply-add (``vc = vd``) hits this. If an op ignores only its own pending bits,
a second deadlock follows:

#. A two-slot VMADD writing v0 with A = v1 and C = v0 is accepted and starts reading. It reads
   v1 slot 0.
#. A VMADD writing v1 with A = C = v0 is accepted into the lane behind it and sets ``pending[v1][0..1]``. The top
   lets it go, since WAR is checked only against stores for an arithmetic op.
#. The first op's A stream now waits for ``pending[v1][1]``, which only the second op clears, and
   the second op's streams do not start until the first op has read its last slot.

The specification's Pending bits section exempts an operation's reads from its own ``vd`` and sets
an arithmetic operation's bits when the arith engine takes it, not when the lane accepts it. That
removes both deadlocks, but it leaves a register whose writer waits in the op register unmarked,
and the S engine does not wait for the arith engine. With four in-flight ops the checker finds:

#. VLOAD v0 (two slots) is dispatched. Slot 0 arrives, slot 1 does not yet.
#. VMADD v1 with A = v2 and C = v0 is taken by the arith engine. Its C stream waits for v0 slot 1.
#. VMADD v2 with A = C = v0 is accepted into the op register behind it. It sets no pending bit yet.
#. VSTORE v2 is dispatched, since RAW is not checked at the top. The S engine finds
   ``pending[v2][0]`` clear, reads the bank and sends the old v2 where the new one was due.

With eight slots per register the window needs no stalled load at all. The op behind a 64-element
multiply-add waits about eight cycles in the op register, and a store of its ``vd`` dispatched in
the meantime reads the old value.

With the rule below, all three passing sequencer runs hold every check. The rule to state is:

- An arithmetic op's A, B and C streams ignore ``pending[v][p]`` when the in-flight writer of ``v``
  is that op itself, or an arithmetic op accepted into the lane behind it that has not started to
  read. The S stream and loads keep the pending bits as they are. This is safe because WAW allows
  no other writer of the register, and the engine is in order, so the younger op writes only after
  the older one has read.
- An equivalent rule is for the lane to accept an arithmetic op only when the previous op's streams
  have read their last slot, and then exempt the op's own destination from its own reads. The
  lane must then not accept a store of that op's ``vd`` before the op itself, which in-order
  acceptance gives.

We did not get a verdict for the rule at four in-flight ops. That run (three registers, two-slot
ops) found no error in 43.5 million states but had not finished after 280 s, so it counts as not
checked.

Lane as built
~~~~~~~~~~~~~

The three passing as-built runs hold every check, and no counterexample against the lane's rules
as built was found at these sizes. Neither deadlock above appears. An op's own ``vd`` is exempt,
and an op that reads a register is always promoted, with all its streams started, before a later
op's bits can be set. The store rule closes the stale read of the engine-take configuration,
and the routed S reads meet the same order by timing. A routed op enters the next-op register no
earlier than the cycle in which the op before it is promoted, its S job can start one edge after
it is pushed, and its first read comes one edge after that, when the earlier op's bits are set.

Without the store rule (``sequencer_built_store_passes_next_op``) the checker finds a stale store
read with three ops and no load:

#. VMADD v0 with A = C = v0 (two slots) becomes current, and both its streams start.
#. VMADD v1 with A = C = v0 (one slot) enters the next-op register. Its streams wait for the first
   op's streams, so it is not promoted and sets no bit.
#. VSTORE v1 leaves the op queue for the S engine, finds ``pending[v1][0]`` clear and reads the old
   v1 where the second op's result was due.

The top's WAR rule between arithmetic ops was kept in the as-built runs. With bits set at
promotion an older reader cannot meet a younger writer's bit, so the rule may be redundant in this
lane, but a run without it (three ops, two registers, routed B, ops of one or two slots) found no
error in 300 s and gave no verdict, so this is not checked.

Two arithmetic writers of one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four passing runs with arithmetic ordered by the lanes hold every check. They reach two
arithmetic writers of one register in flight, an accumulating op reading its destination while the
older writer still has words left (from the bank and from the bypass), a promotion held by the
older writer, a result held in the write queue until its bits are set, a load waiting for two
arithmetic writers of its register, a store waiting in the lane behind them, and a routed S read of
the op's own destination behind an older writer. With each lane rule taken out the checker stops
at once, with ops of one slot:

#. Own destination exempt before promotion: VMADD v1 with A = C = v0, then VMADD v1 with A = v1 and
   C = v0, back to back. The second op's A stream reads v1 from the bank while the first op's bit
   is set, since the bit counts as its own, and gets the old v1.
#. Promotion without the wait: VMADD v0 with A = v1 and C = v0, then VMADD v0 with A = C = v0. The
   second op is promoted once its streams start, so the exemption applies while the first op's bit
   of v0 is still set, and its A stream reads the old v0.
#. Write before the bits: VMADD v1 with A = C = v0, then the same op again, back to back. The
   second op issues behind the first, and its word reaches the head of the write queue right after
   the first op's word. The second op is promoted at the edge that writes the first op's word, its
   bit would be set one edge later, and its word is written at that same edge, which would leave
   a bit set that no write clears.
#. Store passing the next-op register: VMADD v1 with A = C = v0 (two slots), VMADD v0 with
   A = C = v0 (one slot) and VSTORE v0. The store leaves the op queue while the second op waits in
   the next-op register and reads the v0 that the second op is about to replace, as in the
   as-built case.

Two larger runs were made once outside the script. With three ops, two registers, no routed B
and ops of one or two slots the model passed (36,892,325 states in 276 s). With three ops, two
registers, routed B and two-slot ops no check failed in 48,909,777 states (407 s), but the run
reported a cover as not reached, a store reading a register while two arithmetic writers of it
are in flight. That case cannot arise, since a store leaves the op queue only with the next-op
register empty, which takes the younger writer's promotion and so the older writer's last write.
The cover was replaced by the store waiting in the lane, and both runs are too long for the
script.

The as-built configuration leaves out the following, beyond what the other configurations leave
out:

- The B stream, VADD and VMUL. Routed B is carried by C, and the register path returns each word
  to the lane that read it, with the other lanes' readiness as a free choice.
- Element activity. Every slot is active, so the slot mask of the pending set, empty slots of
  routed-B ops and partial words are not modelled.
- The RTL's write queue. The model keeps the one-entry write per cycle and the hold of the
  configurations above, not the four-entry queue with two writes per cycle and the hold raised one
  edge early. The collectors' room also counts bank reads in flight instead of this cycle's pop.
- The lx report and the top's completion, so an arithmetic op stops blocking dispatch at its last
  bank write and not a few cycles later.
- Fairness. ``st_ready_i`` and the register path may stay low for ever, and the deadlock check
  only finds states in which nothing can change.

Nothing else failed. With that pending rule, the specification's dispatch rules, the
one-cycle result register bypass, the write queue bypass, the load word priority at the bank and
the hold before overflow give correct data, program-order writes, one writer per register, no lost
result and no deadlock at the sizes above. That includes the store held by back-pressure with a
later load of its register waiting, and the older load with a younger multiply-add to its register.
