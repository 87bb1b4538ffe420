=========================
Kelso-VFU specification
=========================

Design
======

Kelso-VFU is the vector floating-point unit of one mainframe core. It executes
multiply-add, add and multiply on vectors of up to 64 elements of 32 bits, in
IEEE binary32 or HFP short, and moves vectors between its register file and the
core's L1 data cache. It runs at 850 MHz (core clock period 1.176 ns) on ASAP7.

The unit is one top level, ``kelso_vfu``, that holds four copies of the hardened
partition ``vfu_lane`` (instances ``u_lane0`` to ``u_lane3``). Each lane holds a
16-element slice of all 32 vector registers and computes on that slice. The top
holds everything that sees whole vectors:

* the issue queue, the in-flight table and the dispatch logic (the sequencer);
* the load return buffer, which puts cache beats back in element order;
* two crossbars, one for loads and one for the register path (stores and
  crossbar-routed B operands);
* completion and exception merge;
* the AXI4-Lite slave with configuration, crossbar patterns, counters and
  memory BIST control.

Each lane holds four register banks (one ``fakeregfile_64x64`` each), operand
collectors, a bypass network, a result write queue and ``vfu_pkg::MADD_PIPES``
multiply-add pipes. The unit is built with one pipe per lane, and two, the
planned number, is the other accepted setting. With one pipe a lane completes
one element per cycle, so the unit does four multiply-adds per cycle and a
64-element multiply-add takes 16 cycles of every lane. With two pipes these
figures are eight per cycle and 8 cycles.

Data flow
---------

An operation arrives on the issue link as a 64-bit word and waits in the issue
queue. From the head of the queue the sequencer dispatches it to the lanes that
take part, once an in-flight table entry is free and the dispatch rules allow.
The lanes run their operations independently, each in order, and report back
with one exception summary per arithmetic operation.

A vector load returns from the cache as 256-bit beats of eight elements, in any
order. A beat that is next in element order for a dispatched load goes straight
through the load crossbar into the lanes' input registers. Any other beat is
kept in the load return buffer until its turn. The lanes write load words into
their banks directly.

A vector store and a crossbar-routed B operand both leave the lanes through
their S reads. The register path takes one slot from the lanes that take part,
permutes the eight elements and sends the result either to the store port, or
back into every lane's B collector.

The macros sit behind the wrapper ``vfu_sram_64x64``, which also holds the BIST
multiplexer. Clock gates sit behind ``vfu_clock_gate``, the kit's ICG cell with
its test enable. The kit's simulation model of ``fakeregfile_64x64`` does not
match the macro's pins, so the project models it from the LEF pins and the
Liberty read timing (read data 218 ps after ``rclk`` in the typical view, the
only view there is).

Elements, registers and banks
=============================

Elements are interleaved across the lanes by pairs, so a 256-bit beat holds
exactly one 64-bit word for each lane and a unit-stride load or store moves no
data between lanes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - Lane of element ``e``
     - ``(e / 2) mod 4``
   * - Slot of element ``e`` (0 to 7)
     - ``e / 8``
   * - Half of the 64-bit word
     - ``e mod 2`` (0 is bits 31:0, 1 is bits 63:32)
   * - Bank of register ``v``, slot ``p``
     - ``(v + p) mod 4``
   * - Row of register ``v``, slot ``p``
     - ``2v + p / 4``
   * - Active element
     - ``e < vl``
   * - Element ``k`` of a beat
     - bits ``32k+31:32k``, and beat ``b`` holds elements ``8b`` to ``8b+7``

Register ``v`` therefore takes rows ``2v`` and ``2v+1`` of every bank (32
registers fill the 64 rows), and its eight slots walk the four banks in turn.
For example, register 3, slot 5 is in bank 0, row 7. A stream over slots 0 to 7
of one register reads a different bank in each cycle, so streams of registers
whose numbers differ modulo 4 never meet in a bank.

Lane ``j`` holds active elements in slot ``p`` when ``8p + 2j < vl``. An
operation with ``vl`` of 1 touches lane 0 only (the scalar case). Elements at or
above ``vl`` keep their contents in every operation.

Operation word
==============

The operation word carries the opcode, the format, the four register numbers,
the vector length, the crossbar pattern index, the routed-B bit, the load return
entry with its epoch bit, and an 8-bit tag. Its bit positions are listed in the
interface notes. The following rules belong to the design:

* ``vl`` of 0 or above 64 is taken as 64.
* Opcodes 0, 1, 2, 8 and 9 are VMADD, VADD, VMUL, VLOAD and VSTORE. Every other
  opcode is accepted and completes without effect or flags.
* For VSTORE, ``vd`` names the register to store.
* The routed-B bit applies to VMADD and VMUL. VADD has no B operand and ignores
  it.
* The rounding mode and the exception enables are not in the word. They are
  copied from the configuration registers when the operation dispatches, with
  the crossbar pattern that the pattern index selects. An AXI4-Lite reset in
  mid-traffic therefore never changes an operation that has already dispatched.

Arithmetic
==========

Each element is computed on its own. VMADD is ``r = a*b + c``, VADD is
``r = a + c`` (``b`` unused) and VMUL is ``r = a*b`` (``c`` unused). The format
bit selects binary32 (0) or HFP short (1). Each element has five flags.

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Name
     - Formats
   * - 0
     - invalid
     - binary32
   * - 1
     - overflow
     - both
   * - 2
     - underflow
     - both
   * - 3
     - inexact
     - binary32
   * - 4
     - significance
     - HFP

binary32
--------

Encoding is IEEE 754 binary32. The operation is computed exactly and rounded
once, so VMADD is fused. The rounding mode is RNE (0), RTZ (1), RUP (2, toward
plus infinity) or RDN (3, toward minus infinity).

* Subnormal inputs (exponent 0, fraction nonzero) are taken as zeros of their
  own sign, without a flag.
* If any operand that the operation uses is a NaN, the result is the default NaN
  ``0x7FC00000``.
* Invalid is set when a used operand is a signaling NaN (exponent ``0xFF``,
  fraction nonzero, fraction bit 22 clear), when VMUL or VMADD multiplies an
  infinity by a zero (checked whenever ``a`` and ``b`` are an infinity and a
  zero, even if ``c`` is a quiet NaN), or when VADD or VMADD without NaN
  operands adds infinities of opposite sign. An invalid result is
  ``0x7FC00000``.
* An infinite result from infinite operands is exact and sets no flag.
* An exact zero from VMUL has the sign ``sign(a) xor sign(b)``. An exact zero
  sum (VADD, VMADD) keeps the sign when both addends are zeros of the same sign.
  Any other exact zero sum is +0, or -0 under RDN.
* If the exact, nonzero result is below 2\ :sup:`-126` in magnitude (tininess
  before rounding, on the exact value), the result is a zero with the exact
  result's sign and underflow and inexact are set.
* If the rounded result with unbounded exponent exceeds the largest finite
  value, overflow and inexact are set and the result is as in the table below.
* Otherwise inexact is set when the rounded result differs from the exact one.

.. list-table:: Overflow results
   :header-rows: 1

   * - Mode
     - Positive result
     - Negative result
   * - RNE
     - ``0x7F800000``
     - ``0xFF800000``
   * - RTZ
     - ``0x7F7FFFFF``
     - ``0xFF7FFFFF``
   * - RUP
     - ``0x7F800000``
     - ``0xFF7FFFFF``
   * - RDN
     - ``0x7F7FFFFF``
     - ``0xFF800000``

HFP short
---------

The format is the short hexadecimal floating-point format of the *z/Architecture
Principles of Operation* (chapter "Hexadecimal-Floating-Point Instructions").
The sign is in bit 31, a 7-bit characteristic with excess 64 in bits 30:24 and
six hex digits of fraction in bits 23:0, and the value is
``(-1)^s * 0.f * 16^(char - 64)``. A zero fraction is a zero, whatever the sign
and the characteristic. Operands may be unnormalized and are taken at their
exact value. The pipe prenormalizes them in M1, which keeps the value.

Kelso-VFU computes the product and the sum exactly, normalizes the result so
that its first hex digit is nonzero, and truncates it toward zero to six hex
digits. There is a single truncation at the end of VMADD, and the rounding mode
is ignored.

* An exact zero result is the true zero ``0x00000000``. Significance is set when
  the operation is VADD or VMADD and at least one addend (``a`` for VADD,
  ``a*b`` for VMADD, or ``c``) is nonzero. VMUL sets no flag for a zero.
* If the normalized characteristic exceeds 127, the result is the largest
  magnitude with the result's sign (``0x7FFFFFFF`` or ``0xFFFFFFFF``) and
  overflow is set.
* If the normalized characteristic is below 0, the result is ``0x00000000`` and
  underflow is set.
* HFP never sets invalid or inexact.

Worked cases
------------

The first HFP case is the one that fails when C is aligned by its raw exponent
instead of its exact value. There ``a*b`` is 16\ :sup:`-10` and ``c`` is
``0.FFFFFF * 16^-11``, so the exact sum is ``0.10FFFFFF * 16^-9``, which
truncates to ``0.10FFFF * 16^-9`` with characteristic ``0x37``. The binary32
VMADD case shows the single rounding of the fused operation. Its product
``1 + 2^-22 + 2^-46`` cancels against ``c`` to leave exactly 2\ :sup:`-46`,
where separate rounding would give zero.

.. list-table::
   :header-rows: 1

   * - Operation
     - Format, mode
     - a
     - b
     - c
     - Result
     - Flags
   * - VMADD
     - HFP
     - ``41000001``
     - ``41000001``
     - ``35FFFFFF``
     - ``3710FFFF``
     - none
   * - VMUL
     - HFP
     - ``41100000``
     - ``41100000``
     -
     - ``41100000``
     - none
   * - VADD
     - HFP
     - ``41100000``
     -
     - ``C1100000``
     - ``00000000``
     - significance
   * - VMADD
     - HFP
     - ``41200000``
     - ``41800000``
     - ``00000000``
     - ``42100000``
     - none
   * - VADD
     - HFP
     - ``41000010``
     -
     - ``00000000``
     - ``3D100000``
     - none
   * - VMUL
     - HFP
     - ``7F100000``
     - ``7F100000``
     -
     - ``7FFFFFFF``
     - overflow
   * - VMUL
     - HFP
     - ``01100000``
     - ``01100000``
     -
     - ``00000000``
     - underflow
   * - VMADD
     - binary32, RNE
     - ``3F800001``
     - ``3F800001``
     - ``BF800002``
     - ``28800000``
     - none
   * - VADD
     - binary32, RNE
     - ``3F800000``
     -
     - ``BF800000``
     - ``00000000``
     - none
   * - VADD
     - binary32, RDN
     - ``3F800000``
     -
     - ``BF800000``
     - ``80000000``
     - none
   * - VMADD
     - binary32, RNE
     - ``7F800000``
     - ``00000000``
     - ``7FC00001``
     - ``7FC00000``
     - invalid
   * - VMUL
     - binary32, RNE
     - ``7F800000``
     - ``00000001``
     -
     - ``7FC00000``
     - invalid
   * - VMUL
     - binary32, RTZ
     - ``7F7FFFFF``
     - ``40000000``
     -
     - ``7F7FFFFF``
     - overflow, inexact
   * - VMUL
     - binary32, RNE
     - ``00800000``
     - ``3F000000``
     -
     - ``00000000``
     - underflow, inexact

The reference model in the testbench implements these rules, and the
arithmetic run checks the pipe against it in both formats.

Multiply-add pipe
-----------------

One pipe (``vfu_madd_pipe``) takes one element per cycle and has seven stages,
each ending in a register. The M7 register is the result register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - M1
     - Booth radix-4 encode, exponent difference, HFP prenormalize
   * - M2, M3
     - 24 x 24 partial product tree, aligner (hex-digit or bit shifts)
   * - M4, M5
     - 74-bit add, leading-zero anticipation
   * - M6
     - normalize (hex-digit or bit shifts)
   * - M7
     - round (binary32) or truncate (HFP), flags, pack

``hold_i`` freezes every stage including its valid bit, so a result stays in
the result register while the pipe is held. Stage registers use enables, which
synthesis turns into clock gates. Only valid bits are reset.

Lane micro-architecture
=======================

A lane accepts operations on its op port in dispatch order. ``op_ready_o`` is
high while its op queue (two entries) has room. A load sets its pending bits at
the accepting edge and goes no further, since its words come on ``lw_*``.
Arithmetic operations and stores wait in the op queue in order. The head of the
queue goes to the arith engine (an arithmetic operation) or to the S engine (a
store), and a routed-B operation enters both engines at one edge. A store
leaves the queue only when no arithmetic operation waits in the arith engine's
next-op register, so its reads start only after every earlier arithmetic
operation has set its pending bits.

The arith engine holds a next-op register and an issue queue of two operations
whose slots go to the pipes. An operation waits in the next-op register while
the streams finish the current operation. Each of its streams starts as soon as
the same stream has completed the current operation's last slot, and the operation
becomes current once all its streams have started. A chained operation
therefore never keeps the streams of the operation behind it from reading
ahead.

Pending bits
------------

Each lane holds a pending bit for every register slot (32 x 8). A load sets
``pending[vd][p]`` at the edge at which the lane accepts it, directly from
``op_word_i``. An arithmetic operation sets its bits one edge after it becomes
current. Bits are set only for slots ``p`` that hold an active element of this
lane. A bank write of ``(v, p)``, by a result or a load word, clears the bit. The
dispatch rules at the top leave at most one writer of a register in flight, so
one bit per slot is enough.

A load's first word may reach the lane input register at the same edge as its
operation, never earlier, or its bank write could come at or before the set
and leave the bit set. The top
sends it one edge later at the earliest, since a beat goes to the crossbar only
in the cycle after its load dispatches.

A stream does not wait on the pending bits of its own operation's ``vd``. The
dispatch rules make the operation the only writer of ``vd`` in flight, so a set
bit there stands for its own write, which comes after its reads. Without this
rule an accumulating multiply-add (``vd`` equal to ``vc``) would wait on itself.
The S reads of a routed-B operation follow the same rule for its ``vb``.

Operand streams and collectors
------------------------------

Streams A, B and C (only those the current operation uses) each walk slots 0 to
``nslots - 1``. A stream takes slot ``(v, p)`` from a bypass source that holds
``(v, p)`` in this cycle with every half that the slot needs in this lane (a
whole word where the slot has no active element here). Otherwise it reads the
bank, but only when ``pending[v][p]`` is clear. Where the slot needs both
halves and a source holds the low half alone, the stream takes that half at
once into a new collector entry and stays on the slot. It then completes the
same entry with the whole word from a bypass source, or from the bank once the
pending bit is clear, and moves on. A stream starts on the next operation in
the cycle in which it completes the current one's last slot and reads its first
slot in the next cycle, so a stream loses no cycle between operations. The S
stream, and B while it takes routed words, take whole words only.

Each bank has one read port and an arbiter that grants one read per cycle with
the priority A, B, C, S. Two streams that name the same register at the same
slot share one read. A read issued in cycle ``t`` (address to the macro at the
edge that ends ``t``) lands in its collector entry at the edge that ends
``t+1``. Streams that lose arbitration fall behind and are realigned in the
collectors, so a conflict costs cycles but never a wrong slot.

The collectors are queues of three entries for A, B, C and S, each entry with a
present bit for each half, and the heads of A, B and C are the pipes' operand
registers. Slot ``p`` issues when the heads it needs hold the halves of its
active elements and the pipes are not held. With two pipes, pipe 0 takes the
low element and pipe 1 the high element in one cycle. With one pipe, the pipe
takes the low element once the low halves are present and then the high one
once the high halves are, at the earliest in the next cycle, and the low result
waits in an assembly register until the high result completes the word.
A slot whose high element is inactive issues once. A slot with no active
element in this lane (a routed-B operation gives every lane
``ceil(vl / 8)`` slots) still passes the pipe, with an empty mask, and writes
nothing.

Bypass
------

The bypass sources are:

* the result word, valid only in the cycle in which it is complete in the
  result register (with one pipe, the cycle in which the high result arrives,
  or the low one where the high element is inactive);
* with one pipe, the low result of a slot whose high element is active, as a
  low half alone, valid only in the cycle in which it is new in the result
  register;
* every entry of the result write queue, valid while the entry is in the queue;
* the lane input register, valid only in the cycle in which it holds a new load
  word.

Each source carries a valid for each half. For the result word, a queue entry
and a load word this is the mask of the word, so a result of a slot with one
active element or a load word with one half written holds the low half alone.
The early low result holds the low half alone. Because every valid lasts only as long as the word
is new or queued, a result left in a held register is never mistaken for
current data.

A stream finds every result either in a bypass source or, once its pending bit
is clear, in the bank. Every result enters the result write queue in the cycle
in which it is complete, stays there until the cycle at whose end it is written,
and from the next cycle the pending bit is clear and the bank holds it. A read
therefore never meets a write of the same row at the same edge. The bank
wrapper has no write-to-read forwarding, and it asserts in simulation that this
never happens.

Result write queue
------------------

The result write queue has four entries and writes the banks in order. Load
words always win a bank's write port, because the load path has no place to
wait. The queue drains up to two entries per cycle: the head, and the second
entry when it goes to another bank than the head, neither bank is taken by a
load word, and the two are not both the last word of an operation. A result
that loses its write port stays in the queue and stays visible to the bypass.
The lane raises ``hold_i`` on its pipes one edge early, once the queue will hold
three or more entries after the coming edge, because a result already in the
result register and one in the last stage may still arrive. No result is ever
overwritten, and writes to one register stay in order. A result and a load word
never target the same row in one cycle, since the dispatch rules never put two
writers of one register in flight.

Load words
----------

The lane input register captures ``lw_*`` at the edge that ends the crossbar
cycle, and at the next edge writes bank ``(lw_reg + lw_slot) mod 4``, row
``2 lw_reg + lw_slot / 4``, with the half mask. Load words are never refused.

S engine and routed B
---------------------

The S engine works in order over the stores and routed-B operations of this
lane, from a job queue of two entries. It walks slots 0 to ``nslots - 1`` of
``vd`` (a store) or ``vb`` (a routed-B operation), under the same pending and
bypass rules as the operand streams, and pushes each word into the S queue. The
head of the S queue drives ``rd_data_o``.

A routed-B operation goes to all four lanes, with ``nslots`` equal to
``ceil(vl / 8)``. The B stream then takes its words from the register path
instead of a bank. ``xb_data_i`` is captured in the lane's own input register,
which loads the B collector at the next edge, and ``xb_ready_o`` counts that
captured word as taken room. A lane with no active element still makes the S
reads that the crossbar needs, takes its ``xb`` words and writes nothing. It
sets no pending bit.

Flags
-----

For each arithmetic operation, the lane ORs the flags of its active elements and
finds its lowest faulting element (an element whose flags AND the operation's
exception enables is nonzero). It reports both on ``lx_*``, with the operation's
in-flight id and the global element index, in the cycle after the edge at which
the operation's last slot leaves the result write queue. Every lane that takes
an arithmetic operation reports it exactly once. A lane with no active element
reports flags 0 and no fault, and at most one report leaves a lane per cycle.

Clock gating
------------

* One gate at the lane root, enabled by ``lane_en_i``, by the lane's own reset
  pipeline or by ``lx_valid_o``. The last term clocks the edge that ends a
  report whatever the top's enable does.
* One gate per pipe, open while the pipe holds valid data or takes an operand.
* One gate for the collectors.
* Register enables everywhere else.
* Every macro's ``rclk`` is gated by its read enable and its ``wclk`` by its
  write enable, so no SRAM clock toggles when the unit is idle.

Gates take ``scan_en`` on their test enable, except the macro gates. Those have
no test enable and take ``test_mode`` on their enable, so the macro clocks stay
off in ``shift`` and ``capture``. A gate with reset flops behind it is held open
while that reset is asserted, so the flops see their reset even when the unit
has no work.

BIST and test mode
------------------

``vfu_lane_bist`` runs March C- over the four banks in parallel through the
wrappers' BIST ports: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0,
first with all-zero and then with all-one words. A read and the write of its
row take separate cycles, so one run takes 2 x (64 + 4 x 128 + 64) = 1,280
cycles. A start that comes while the engine is busy is ignored. The run ends
with the all-one pass, so it leaves every row at all ones, and every element of
every vector register reads ``FFFFFFFF`` after BIST.
``test_mode`` holds every macro's enables and clocks off. The memories are
covered by BIST, and scan capture must not depend on their contents.

Sequencer
=========

Issue queue and load allocation
-------------------------------

The issue queue holds four operations in order, the head included.
``iss_ready_o`` is a register. It is low while either reset or its pipeline is
active, while BIST is requested or running, and when the queue will be full
after the coming edge. The interface notes give the reset cycles.

A VLOAD's load return entry becomes allocated with the word's epoch at the edge
at which the issue link accepts it, so a beat taken at that same edge, and any
later one, is checked against it. The issue unit must not send a VLOAD that
names an allocated entry. If it does, the new VLOAD is not allocated on
acceptance. It is allocated from the head of the queue when the entry frees, and
it dispatches only once its entry is allocated with its epoch.

In-flight table and dispatch
----------------------------

The in-flight table has eight entries, and an operation's id is its index. The
head of the issue queue dispatches when all of these hold:

* a table entry is free (the lowest free entry is taken);
* every lane that takes part has its op port ready and its ``lane_en_i`` high;
* the dispatch rules allow;
* the AXI4-Lite reset is not in its pipeline.

It goes to those lanes at one edge. One operation dispatches per cycle, so loads
and stores go out between multiply-adds without taking their 16-cycle slots (8
with two pipes). ``lane_en_i`` rises one cycle after an operation for the lane
appears in the issue queue, so an operation that is at the head at once waits
one cycle when its lane was gated.

A reserved opcode takes a table entry like any other operation and is done at
dispatch. It goes to no lane.

.. list-table:: Lanes that take part
   :header-rows: 1

   * - Operation
     - Lanes
     - ``nslots`` in lane ``j``
   * - VMADD, VMUL without routed B, VADD, VLOAD
     - lanes holding an active element
     - slots holding active elements of lane ``j``
   * - VMADD, VMUL with routed B
     - all four
     - ``ceil(vl / 8)``
   * - VSTORE
     - lanes holding an active element
     - slots holding active elements of lane ``j``
   * - reserved opcodes
     - none
     -

The dispatch rules are checked against every operation in the in-flight table
that is not yet done. An arithmetic operation counts until it completes, a load
until its last word is written and a store until its last beat is accepted.

.. list-table::
   :header-rows: 1

   * - Rule
     - New operation
     - Waits while an in-flight operation
   * - WAW
     - VMADD, VADD, VMUL, VLOAD
     - writes its ``vd``
   * - WAR
     - VMADD, VADD, VMUL, VLOAD
     - is an arithmetic operation or a store that reads its ``vd``

An arithmetic operation reads ``va``, ``vb`` and ``vc`` (VMADD), ``va`` and
``vc`` (VADD) or ``va`` and ``vb`` (VMUL). A store reads ``vd``.

These rules keep every register's writes and reads in program order where the
lanes alone would not. A load can write a register at any time, because its
beats come when the cache sends them. A load to ``v1`` must therefore wait for an
older VMADD that still reads ``v1``, and a VMADD that writes ``v1`` must wait for
an older load to ``v1`` whose beats have not all come, or the late beats would
replace its result. A store may be held by ``st_ready_i`` for any time, so no
write of its register may pass it. An arithmetic operation also waits for every
older arithmetic operation that reads its ``vd``, so an older reader never meets
the pending bits of a younger writer of its register.

With WAW, these rules make an accumulate chain (one ``vd`` written op after op,
as in ``vmadd v1 = v2 * v3 + v1``) wait for each operation to complete before
the next dispatches. With one pipe an operation of the chain then dispatches
every ``2 * ceil(vl / 8) + 16`` cycles, 32 cycles for 64 elements against 16 for
independent operations. The fixed 16 cycles are the lane's operand start, the
pipe, the bank write, the ``lx`` report and the top's completion.

RAW is not checked at the top. A consumer dispatches right behind its producer,
and the lanes' pending bits and bypass order its reads (chaining).

Completion and exception merge
------------------------------

.. list-table::
   :header-rows: 1

   * - Operation
     - Done when
   * - VMADD, VADD, VMUL
     - every lane that took it has sent ``lx`` for its id
   * - VLOAD
     - its last word is written to the banks, at the edge after the last beat's
       words enter the lane input registers
   * - VSTORE
     - its last beat has been accepted (``st_valid_o`` and ``st_ready_i``)
   * - reserved
     - at dispatch

A done entry reports ``cpl_valid_o`` with its tag and frees. At most one
operation completes per cycle, the lowest id first. Completions need not follow
issue order. Every lane that takes an arithmetic operation, a routed-B lane
without an active element included, sends exactly one ``lx`` for it, and the top
waits for all of them. It merges flags and faults only from the lanes that hold
an active element. For those the top ORs the flags and takes the lowest faulting
element over the lanes that report a fault. Loads, stores and reserved
operations complete with no fault and no flags.

``lane_en_i`` of a lane is a top register. It is high in the cycle after any
cycle in which the lane has an operation in the issue queue or in the in-flight
table, which covers every cycle in which an operation, a load word or an
``rd``/``xb`` transfer reaches the lane. It is also high during BIST, during
either reset and for four cycles after the core reset's pipeline (cycles
``ca+1`` to ``c0+6`` in the terms of the interface notes).

Load return buffer
==================

The buffer is four macros. Macro ``q`` holds bits ``64q+63:64q`` of a beat (the
word for lane ``q`` under the identity pattern), at row ``8 * entry + beat``.
Each of the eight entries has this state: allocated, epoch, dispatched, ``vl``,
``nbeats = ceil(vl / 8)``, a received mask, the next beat to deliver, and the
load's ``vd``, pattern and in-flight id. Allocation fills the first part from
the operation word, and dispatch copies ``vd``, the pattern and the id. An entry
frees at the edge at which its last beat leaves for the crossbar (it goes
straight through, or its buffer read is issued), which is before the load is
done.

Taking and dropping beats
-------------------------

A beat is taken at an edge where ``ld_valid_i`` and ``ld_ready_o`` are high, into
the port register. In the next cycle it is classified:

* It is dropped, and ``DROPPED_BEATS`` counts it, when its entry is not
  allocated, when the entry's epoch differs from the beat's, when its index is
  ``nbeats`` or more, or when its index has already been received.
* It goes straight to the load crossbar when its load is dispatched, it is the
  next beat to deliver and no buffer read owns the crossbar in this cycle.
* Otherwise it is written to the buffer at the edge that ends the cycle.

The epoch bit separates an entry's new load from late beats of the load that
used it before. The issue unit flips it at every reuse and obeys the reuse rule
in the integration notes.

Draining
--------

An entry's next beat to deliver advances when that beat goes straight through
or its buffer read is issued. A buffered beat is deliverable when its load is
dispatched and it is its entry's next beat. The classification and the choice
of buffer read are decided from the state at the start of the cycle. One beat
per cycle crosses to the lanes, from the port register or from a buffer read. A
read is issued at the edge that ends every cycle that begins with a deliverable
beat, and it owns the crossbar in the next cycle. A row written at an edge is
read at a later edge, never the same one.

A load is under way once one of its beats has left for the crossbar. The read
goes to a load under way whenever one has a deliverable beat. Among several,
the reads take turns in entry order, starting with the first entry above the
one read last (``last_read_q``) and wrapping round after entry 7. A load that
is not yet under way is read only when no load under way has a deliverable
beat, and the same turn picks among such loads. Each load thus keeps its beats
close together, and a new load never takes the crossbar from a load under way
that has a beat ready.

``ld_ready_o`` is a register, set from the state that the coming edge will
give. It is low:

* while either reset or its pipeline is active (the interface notes give the
  cycles);
* in every cycle that begins with a deliverable buffered beat. This covers a
  port beat that goes straight and leaves its load's following beat
  deliverable, a beat of a dispatched load written to the buffer as the next
  in order, and a load dispatched at the edge with beat 0 buffered;
* in the cycle that follows the edge at which a beat is taken that will go
  straight while the beat after it in its load is already buffered. The taken
  beat crosses in that cycle and the next cycle begins with a deliverable beat,
  so the port stays closed for both.

The last case is decoded from ``ld_tag_i`` and ``ld_beat_i`` without the epoch,
so a stale beat whose entry and index match costs one cycle of ``ld_ready_o``.

A buffer read therefore never finds a beat in the port register. The port
register still yields to a buffer read in the classification, but the case does
not arise. A port beat meets a deliverable buffered beat only when it was taken
at the edge at which a load with beat 0 buffered dispatches, which the ready
register cannot see a cycle ahead. That beat is classified like any other. It
goes straight when it is next in order for its load, since beat 0's read
crosses a cycle later, and otherwise it is written to the buffer. Beats of a
load that has not dispatched are not deliverable and do not hold ``ld_ready_o``
low.

Crossbar and patterns
=====================

Both crossbars map eight 32-bit elements with ``out[k] = in[pattern[k]]``, where
``pattern[k]`` is bits ``3k+2:3k`` of the pattern. Eight patterns are
configured over AXI4-Lite. Pattern 0 is the identity and cannot be written. Any
pattern, not only a permutation, is allowed, so a pattern can also broadcast.

* Load path. The beat (from the port register or a buffer read) is ``in``, and
  lane ``j`` receives ``out[2j]`` and ``out[2j+1]`` as its low and high half.
  Element ``8b + k`` of the register is thus element ``pattern[k]`` of beat
  ``b``. A lane gets a word only for a slot that holds an active element of it,
  with ``lw_mask_i`` marking the active halves.
* Register path. The four lanes' ``rd`` words for one slot are ``in`` (lane
  ``j`` supplies ``in[2j]`` and ``in[2j+1]``). ``out`` goes to the store port,
  or on ``xb_*`` to every lane's routed-B input register in the same cycle,
  unregistered from the S queue heads to those registers.

The register path serves stores and routed-B operations in dispatch order, all
beats of one operation before the next, one beat per cycle. A store beat takes
a word only from each lane that holds an active element of that beat, and the
other lanes' elements are zero. A routed-B beat takes a word from every lane.
The path takes a beat when each of those lanes shows ``rd_valid_o`` and the
destination can take it. For a store that means the spare beat register of the
store port is empty. For a routed-B operation it means every lane's
``xb_ready_o``.

The store port is a register that drives ``st_*``, with a spare beat register
behind it. A beat taken while the port register holds a beat that is not
accepted in this cycle waits in the spare register. Because the path only
looks at the spare register, ``st_ready_i`` never reaches the lanes'
``rd_ready_i`` in the same cycle. Dispatch order keeps the register path free
of deadlock. A store's reads of a register
written by an older routed-B operation come after that operation's B beats in
every lane's S engine.

Pipeline and latencies
======================

Arithmetic
----------

Cycle ``t`` is the cycle in which the pipe takes the last element of slot ``p``
from the collector heads. With two pipes both elements go in at ``t``. With one
pipe the low element went in at ``t-1`` and the high one goes in at ``t``. The
table follows the one-pipe lane as built.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t-3``
     - Bank read issued, address into the macro at the edge that ends the cycle
   * - ``t-2``
     - Macro read data through the bank multiplexer into the collector entry
   * - ``t-1``
     - Operands at the collector heads, low element into M1 at the end
   * - ``t``
     - High element into M1 at the end, slot popped from the collectors
   * - ``t+1`` to ``t+5``
     - Pipe stages
   * - ``t+6``
     - Low result in the result register. The bypass loads it into the low
       half of a dependent's collector entry at the end, and it goes to the
       assembly register
   * - ``t+7``
     - High result in the result register, word complete. The bypass loads
       the word into the dependent's entry, and the word enters the result
       write queue. The dependent's low element goes into M1 at the end
   * - ``t+8``
     - The dependent's high element goes into M1 at the end. Word written to
       its bank at the end of the cycle when no load word or older entry takes
       the bank
   * - ``t+9``
     - Pending bit clear, the bank holds the result

Each element's result therefore reaches a dependent operand register 8 cycles
after the element entered its operand register (7 through the pipe, 1 through
the bypass). The low half gets there in ``t+7`` and the high half in ``t+8``,
so the dependent issues the slot in 8 cycles as well. With two pipes the word
is complete in ``t+7`` and reaches the dependent in ``t+8``. A slot with one
active element goes into the pipe at ``t`` and writes the low half alone, which
the bypass offers in ``t+7``, so it also reaches its dependent 8 cycles after
the producer's operand.

The chaining run measures this latency at the ports. It issues a producer and
its consumer back to back, each with one slot in every lane that takes part,
so that both take the same cycles from their operand registers to completion.
The gap between the two completions is then the cycles from the producer's
operand registers to the consumer's. The run prints the worst gap over operands
A, B and C as ``FIGURE chained_operand_latency`` and the worst over routed B
operands as ``FIGURE chained_routed_b_latency``, for lengths of 1, 2 and 8
elements in both formats.

With one pipe a 64-element operation issues its eight slots in 16 cycles, and a
dependent operation chained right behind it needs slot 0 eight cycles after the
bypass delivers it. With two pipes the slots issue in 8 cycles, and the
dependent needs slot 0 exactly when the bypass delivers it. In both cases the
chained operation loses no cycle, and a 64-element VMADD issues every
``16 / MADD_PIPES`` cycles, which gives ``4 * MADD_PIPES`` multiply-adds per
cycle with loads streaming to other registers.

A routed B operand of a chained operation leaves the producer through the
consumer's S reads and comes back through the register path.

.. list-table:: Chained routed B (cycle ``t`` as above)
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t+7``
     - Result word complete. The consumer's S stream takes it from the bypass
       into the S queue at the end
   * - ``t+8``
     - S queue head on ``rd_data_o``. The register path takes the beat when
       every lane shows ``rd_valid_o`` and ``xb_ready_o``, and every lane's
       routed-B input register captures its word at the end
   * - ``t+9``
     - Input register into the B collector at the end
   * - ``t+10``
     - Routed B operand at its collector head

A routed B operand thus reaches its dependent 10 cycles after the pipe takes
the producer slot's last element (11 after the low element with one pipe), two
cycles more than a direct operand and two over the limit of 8 cycles. The S
queue register and the lanes' routed-B input register each add one cycle.

Loads
-----

The bench measures every beat from its start cycle to the cycle at whose end its
words are written to the banks, both counted. The start cycle is the latest of
the cycle in which the beat is on the port, the cycle in which the previous beat
of its load crosses to the lanes, and, for beat 0, the cycle after its load
dispatches. A beat that goes straight through takes exactly 3 cycles. Any beat
takes at most 6 cycles plus one for every beat of another load that crosses
between its start cycle and its own crossing.

The allowance is needed because the crossbar carries one beat per cycle. To
take 6 cycles at most, a beat has to cross no later than the fourth cycle after
its start cycle, so every load with beats waiting in the buffer needs one
crossing in every four cycles. Without the allowance no drain order can keep
the limit once five or more dispatched loads have beats left in the buffer at
once.

.. list-table:: Beat straight through (cycle ``c`` on the port)
   :header-rows: 1

   * - Cycle
     - Step
   * - ``c``
     - Beat on ``ld_*``, taken into the port register at the end
   * - ``c+1``
     - Classified, through the load crossbar into the lane input registers
   * - ``c+2``
     - Bank write at the end (the word is a bypass source in this cycle)

.. list-table:: Buffered beats (cycle ``d``: the previous beat of the load crosses)
   :header-rows: 1

   * - Case
     - Steps
     - Cycles
   * - Previous beat came from a buffer read
     - deliverable at the start of ``d``, read issued at the end of ``d``,
       crossbar in ``d+1``, bank write at the end of ``d+2``
     - 3
   * - Previous beat went straight through
     - deliverable at the start of ``d+1``, read issued at the end of ``d+1``,
       crossbar in ``d+2``, bank write at the end of ``d+3``
     - 4

The table holds when no other load is read first. With several loads under way,
a beat waits one cycle for each read of another load ahead of it in turn, and a
new load's beat 0 waits until no load under way has a deliverable beat. Both
waits are other loads' crossings and fall under the allowance. A port beat never
waits for the crossbar, since no buffer read meets it (see Draining). The load
word wins its bank's write port, so a bank conflict adds nothing.

In the bench's runs the worst in-order beat took 3 cycles and the worst
buffered beat 4, counted from the cycle in which its predecessor crossed.

Resets
======

Both resets are synchronous and active low. ``core_rst_n`` passes two flops at
the top and two more in each lane. ``s_axi_aresetn`` passes two flops in the AXI
domain. While a reset or its pipeline is active, no port accepts a transfer that
the logic in reset would handle.

.. list-table::
   :header-rows: 1

   * - State
     - ``core_rst_n`` alone
     - ``s_axi_aresetn`` alone
   * - Operations in the issue queue and in flight
     - cancelled, never completed
     - continue
   * - Issue queue, in-flight table, load return entries, lanes' op queues,
       pending bits, collectors, pipe valid bits, store port and spare beat
       registers
     - cleared
     - kept
   * - Vector registers (bank contents)
     - kept (a register being written holds a mix of old and new slots)
     - kept
   * - Load return buffer rows
     - kept, but no entry is allocated
     - kept
   * - ROUND, EXC_ENABLE, PATTERN 1 to 7
     - kept
     - reset
   * - STATUS, BIST request and status, BIST_FAIL, OPS_DONE, DROPPED_BEATS
     - reset
     - kept
   * - AXI4-Lite transactions
     - a core register access during the reset gets SLVERR
     - abandoned, no response
   * - ``iss_ready_o``, ``ld_ready_o``
     - low
     - low
   * - Dispatch
     - none
     - none while the reset is in its pipeline
   * - ``lane_en_i`` of every lane
     - high, and for four cycles after the pipeline
     - high while the reset is in its pipeline
   * - ``axi_clk``
     - runs
     - runs

No operation dispatches while the AXI4-Lite reset is in its pipeline, and
operations that dispatch after it take the configuration's reset values. Neither reset stops ``axi_clk``, because the
divider follows ``axi_phase_i`` and has no reset.

A load cancelled by ``core_rst_n`` may still have beats on their way. They are
taken once ``ld_ready_o`` rises and are dropped and counted, since no entry is
allocated for them until the issue unit reuses it. A store cancelled in mid-vector
leaves the cache with beats that have no last beat, which the cache discards.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1.176 ns, ``axi_clk`` 2.352 ns
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` 10 ns, ``axi_clk`` 20 ns (the tester toggles ``axi_phase_i``)
   * - ``capture``
     - 1
     - 0
     - as in ``func``

The design is fully scanned with synchronous resets. Chains do not mix clocks
and hold at most 400 flops. ``axi_clk`` runs at half the shift clock, so the
AXI-domain chains hold at most 200 flops and every chain loads in one window of
400 shift cycles.

.. list-table::
   :header-rows: 1

   * - Chains
     - Count
     - ``scan_in`` / ``scan_out`` bits
     - Capacity
   * - Lane ``j`` (``core_clk``)
     - 16 each
     - ``16j`` to ``16j+15``
     - 6,400 flops per lane
   * - Top, ``core_clk``
     - 8
     - 64 to 71
     - 3,200 flops
   * - Top, ``axi_clk``
     - 2
     - 72 to 73
     - 400 flops

That makes 4 x 16 + 8 + 2 = 74 chains (``vfu_pkg::TOP_SCAN_CHAINS``). Lane
``j``'s chains pass through the top unchanged on ``scan_in`` and ``scan_out``
bits ``16j`` to ``16j+15``, and the lane's own flow stitches them. The top's ten
chains (bits 64 to 73) are tied low in the RTL and stitched by the top's flow.

Two flops are kept off the chains: the port register that samples
``axi_phase_i`` and the divider register that makes ``axi_clk``. Together they
form the clock path of the AXI domain. If either were on a chain, the data
shifting through it would drive ``axi_clk`` during shift, and the AXI chains
would shift on that data instead of on the tester's phase. Kept off the chains,
they follow ``axi_phase_i`` in every mode, and the AXI chains shift at exactly
half the core rate.

Clocking
========

``core_clk`` enters at the middle of the north edge. ``axi_clk`` is made inside
the top. The port register samples ``axi_phase_i`` (``phase_q``), the divider
register follows it (``div_q``) and a kit clock buffer in the wrapper
``vfu_clock_divider`` drives ``axi_clk``. Both registers are clocked by
``core_clk``, so ``axi_clk`` is the core clock divided by two and synchronous to
it.

The core's clock controller drives ``axi_phase_i`` high in the core cycle that
begins two core edges before a rising ``axi_clk`` edge. Launched at core edge
``N-1``, it is captured in ``phase_q`` at edge ``N`` and in ``div_q`` at edge
``N+1``, where ``axi_clk`` rises. The AXI4-Lite master, clocked by the same
controller, rises at the same edge. ``axi_phase_i`` is therefore a half-rate
square wave leading ``axi_clk`` by two core cycles.

Clock tree and insertion
------------------------

The core clock insertion limit at SS is 595 ps. We plan 220 ps of top trunk
from the port to the four lane clock pins and 330 ps inside a lane through its
three gate levels, which is 550 ps and leaves 45 ps. The lane's 330 ps holds
with LVT clock buffers and gates. In RVT it is about 370 ps, which would leave
5 ps, so the clock tree is LVT.

The top's trunk to the lanes is a root buffer below the clock port, a branch
buffer between each pair of lanes and a leaf buffer just above each lane's
clock pin, placed so that the root stands half way between the branches and
each branch half way between its two leaves. The leaves leave only a short
stub to each pin, so that a detour in the routed wire cannot put one lane
ahead of the others. The top's own registers and the lanes' registers are then
balanced to one target at the slow corner, the lanes' mean register arrival
(the lane clock pins plus the insertion that the lane's timing view gives). A
delay chain ahead of the top's own tree moves the top's registers later, and a
delay chain ahead of the two branches moves the lanes later, whichever is
early.

The divider register is clocked from the top trunk before it branches to the
lanes, at 150 to 250 ps. Its clock-to-output, the divider's clock buffer, one
tree level and a gate add 190 to 250 ps, which places the AXI registers at 340
to 500 ps. The AXI tree is then balanced toward the core registers' mean (about
550 ps), within 100 ps of it and under the 714 ps limit for ``axi_clk``. Skew is
within 100 ps over the registers of each clock, measured on the flat design,
and the two clocks' means lie within 100 ps of each other. The clock tree is
built on M5 and above with a non-default rule.

Timing margins
--------------

* A bank read reaches its collector in one cycle. The 1,176 ps period less
  35 ps of setup uncertainty and 240 ps of macro read (218 ps typical, derated
  10%) leaves about 900 ps for the bank multiplexer, the bypass select and the
  collector's setup. The macro has a typical view only, so this margin is an
  estimate.
* On the register path ``rd_data_o`` leaves a lane register and crosses the top
  crossbar into every lane's routed-B input register within one cycle. This is
  the longest path between partitions and sets the lanes' port budgets on ``rd_*`` and
  ``xb_*``.

Floorplan
=========

The top outline is 308.88 x 169.02 um (52,207 um\ :sup:`2`, 1.83:1), fixed at
RTL freeze. The four lanes stand in a row along the south edge, lane 0 at the
west, with plain channels of 10 um between them. A strip 43 um high runs along
the north edge above the lanes, and a column 28 um wide runs down the west
edge. The outline is derived once from the lane outline below:

* Four lanes of 62.64 um, three channels of 10 um and the 28 um column give
  308.56 um, rounded up to the placement grid of 0.432 um (eight sites) to
  308.88 um.
* A lane of 123.93 um above the south pin band of 1.08 um, the north strip of
  44 um less the north pin band, rounded up to a pair of 0.27 um rows, and the
  north pin band give 169.02 um.

Both outlines are fixed figures. The floorplan scripts no longer size either
one from the synthesized area, and report the utilization that the RTL gives
in it. The floorplan check holds both outlines to these figures.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Pins
   * - North strip
     - ``ld_*`` port registers, load return buffer macro ``j`` above lane ``j``,
       the crossbars in four slices (one above each lane), the store port
       registers
     - ``ld_*`` and ``st_*`` on the north edge, data bits ``64j`` to ``64j+63``
       above lane ``j``, ``core_clk`` at the middle, and lane ``j``'s chains
       (``scan_in`` and ``scan_out`` bits ``16j`` to ``16j+15``) above it
   * - West column, upper
     - sequencer, in-flight table, completion, exception merge
     - ``iss_*``, ``cpl_*``, ``exc_*``, ``core_rst_n``, ``axi_phase_i``, and
       below them ``scan_en``, ``test_mode`` and the top's own chains
       (``scan_in`` and ``scan_out`` bits 64 to 73) on the west edge
   * - West column, lower
     - AXI4-Lite slave, configuration, top BIST, the clock divider
     - ``s_axi_*`` on the south edge under the column
   * - Lane ``j``
     - hardened ``vfu_lane``
     - every lane pin on its north edge, power on M6

The north edge carries 672 pins over 309 um, the west edge 111 over 169 um and
the south edge 107 within the column's 28 um.

Lane outline
------------

The lane outline is 62.64 x 123.93 um (7,763.0 um\ :sup:`2`), fixed at RTL
freeze. Its core holds 454 rows of 0.27 um between one empty row at the south
edge and a pin band of four rows at the north edge. At freeze the synthesized
cells and the four banks (8.36 x 28 um each) filled 53% of that core, and the
height is about twice the width, so that four lanes and their channels span the
top's 2:1 outline. Scan flops, the clock tree and hold buffers then add 10 to
15 points (the macro inputs alone need about five hold buffers each), and the
lane must still route on M1 to M6.

The banks stand two on each side edge, flush with it so that no short rows are
left, with their pins facing the collectors in the middle. The pipes fill the
south half, since operands flow south from the banks and results return north.

The macros have all their pins on M4 on their west edge and are only mirrored,
never turned by 90 degrees. Banks on a lane's west edge are mirrored (MY) so
their pins face east. Banks on its east edge stand in R0. Each buffer macro
stands in the strip with its pins facing the crossbar slice beside it.

The top's own logic, planned at about 14,000 cells, synthesizes to about
18,900 cells (2,400 um\ :sup:`2`). With its four macros (936 um\ :sup:`2`) it
sits in the strip and the column, which together cover about
12,800 um\ :sup:`2`. At about 26% the top is sparse on purpose, since the
crossbars fan 256 bits into every lane.

Routing layers
--------------

Lanes route on M1 to M6 and the top on M1 to M7. Top signals cross a lane only
on M7, so all horizontal top routing stays in the north strip. M8 and M9 carry
power only.

Power and IR drop
=================

M1 and M2 carry the rails. Each lane has M5 and M6 straps with its power pins on
M6. The top adds M5 and M6 straps in its own regions, M7 straps over everything,
and M8 and M9 straps that take power from the bumps. VDD and VSS bumps each sit
on a 50 um grid, the two grids offset by 25 um in both directions and centred
on the die, which puts 6 x 3 VDD and 6 x 4 VSS bumps over the block. We take a
bump pad as 16 um across. Sign-off feeds each net at points on its M9 straps
under its pads, three along each strap.

The M8 and M9 straps are 1.8 um wide, seven to a bump pitch for each net
(7.143 um), because the kit's deck allows no wider metal on these layers. With
one strap a bump pitch, the top dropped 2.2% at the east edge, 49 um from the
nearest strap (run T8).

Static drop is linear in current. The limit of 3% at 1.25 times full-load power
is 3 / 1.25 = 2.4% at full load, the workload that sign-off runs. The levels'
drops add, so we give the lane 0.6% from its M6 pins and the top 1.8% from the
bumps to the lane pins. At 0.63 V that is 3.8 mV and 11.3 mV.

Each 64 x 64 macro is counted at 1.0 mW, its power at 850 MHz with both ports
active every cycle, which is 4 mW per lane and 20 mW for the unit. The kit's
Liberty charges 1.345 pJ on each edge of each port clock, 4 x 1.345 pJ x
850 MHz = 4.6 mW per macro. Power runs therefore use a run-time copy of that view
without the internal energy and add the 1.0 mW, to avoid counting the macro
twice.

Full load is dense multiply-add with loads streaming on all lanes. Idle
standard-cell power must stay at or below 15% of full load and the lane-0
scalar workload at or below 40%, both from testbench activity on the routed
netlists. At least 90% of flops sit behind clock gates, and SLVT cells stay at
or below 28%. Power, IR drop and timing are judged at SS, 0.63 V and 100 C.

.. list-table:: Budgets
   :header-rows: 1

   * - Item
     - Lane
     - Top
     - Unit
   * - Standard cells (estimate)
     - 24,000
     - 14,000
     - 110,000
   * - Logic cells at first synthesis, without buffers and ties
     - 23,486
     - about 17,000
     - about 111,000
   * - Macros
     - 4
     - 4
     - 20
   * - Hold buffers at macro inputs (estimate)
     - about 2,800
     - about 2,800
     - about 14,000
   * - IR drop at full load
     - 0.6%
     - 1.8%
     - 2.4%
   * - Core clock insertion
     - about 330 ps
     - about 220 ps to the lane pins
     - 595 ps
   * - AXI clock insertion
     -
     - trunk tap 150 to 250 ps, then divider and tree
     - 714 ps

Known misses and weaknesses
===========================

* A routed B operand misses the chained operand latency limit of 8 cycles.
  The chaining run measures 11 cycles for a slot with both elements and 13 for
  a slot with one active element. Direct operands A, B and C meet it at 8 where
  producer and consumer have the same length.
* A consumer that is longer than its producer waits longer where the
  producer's slot in a lane has only its low element active and the consumer
  needs both halves. The low half arrives in 8 cycles, but the high half (the
  register's old contents) waits for the bank write, the pending bit and a bank
  read, because pending bits cover whole slots. The chaining run measures
  this with producers of 1, 3 and 7 elements and consumers one element longer
  (``FIGURE chained_longer_consumer_latency``). With one pipe the consumer
  completes 10 cycles after the producer (11 after a producer of one
  element), and with two pipes, which are not built, 11. The RTL of aa62d86,
  which had no bypass of a low half, gives 11 and 12 in the same run. A
  pending bit for each half would remove the wait.
* A chained routed B operand reaches its consumer 10 cycles after the pipe
  takes the producer slot's last element (11 after the low element with one
  pipe). The S queue register and the lanes' routed-B input register each add
  a cycle. Removing them makes the path from the result register through
  ``rd_*``, the register path and ``xb_*`` combinational across both levels,
  with the register path's handshake decided in the same cycle.
* The S stream takes whole words only, since the register path may move the
  high element of a slot to any place. A slot with one active element writes
  the low half alone, so its routed reader waits for the bank write, the
  pending bit and a bank read, two cycles more than from a full word.
* With ``MADD_PIPES`` set to 2, which is not built, the workload run measures
  7.97 multiply-adds per cycle against 8 and fails that check. The other runs
  tried with two pipes (arithmetic, conflicts, chaining, scalar) pass.
* A routed-B operation issues its slots at about 81% of the rate of a direct
  one, because the S reads that feed it lose bank arbitration to streams A and
  C.
* The top's own logic synthesizes to about 17,000 logic cells, 18,900 with
  buffers and ties, against the plan's 14,000. The two 8 x 8 permutations of
  the crossbars are 256 eight-to-one multiplexers each, about 2,700 cells
  apiece.
* An accumulate chain waits for each operation to complete before the next one
  dispatches, 32 cycles per 64-element operation with one pipe against 16.
* ``ld_ready_o`` also falls for a cycle after a beat is taken that will go
  straight while the beat after it is buffered. On beats returned in random
  order this costs load-port throughput, about 11% more cycles than without
  that lookahead in a module-level check of 3,000 loads per seed. A stale beat
  whose entry and index match costs a cycle as well, since the epoch is not
  decoded.
* The bench checks buffered beats against 6 cycles with no allowance for other
  loads' beats, which is stricter than the specification's limit. The check
  passes, so the bench does not reach traffic that needs the allowance.

Verification
============

The load return rules and the dispatch and chaining rules are model-checked in
Murphi (``model/load_return.m`` and ``model/sequencer.m``) at the smallest size
at which requests collide. The self-checking top-level testbench is written from
this specification and the interface notes, against the reference model, and
its runs are listed with the faults they cover in the design review notes.
