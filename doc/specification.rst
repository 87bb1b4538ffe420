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
back to every lane as its B operand.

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
the same stream has completed the current operation's last slot. A chained
operation therefore never keeps the streams of the operation behind it from
reading ahead.

The operation in the next-op register becomes current (is promoted) at the edge
at which every stream A, B and C has left the current operation, so each stream
it uses has started on it. The next operation can enter the next-op register at
the promoting edge.

Pending bits
------------

Each lane holds one pending bit for every register slot (32 x 8).
``pending[v][p]`` set means that a write of slot ``(v, p)`` is still to come, so
the bank does not hold the slot for a reader.

* A load sets ``pending[vd][p]`` at the edge at which the lane accepts it,
  directly from ``op_word_i``, for every slot that holds an active element of
  the load in this lane (``p < nslots``).
* An arithmetic operation sets its bits one edge after it becomes current, for
  every slot that holds one of its active elements in this lane. A routed-B
  lane without an active element sets none.
* A bank write of ``(v, p)``, by a result word or a load word, clears the bit,
  whether its mask holds one half or both. A set and a clear of one bit at one
  edge never belong to the same writer, and the set wins.

The bits of one register belong to one writer at a time, because the dispatch
rules keep at most one writer of a register in flight (see In-flight table and
dispatch). An operation's first slot goes into a pipe no earlier than the edge
after its bits are set, and its first result is complete seven cycles later, so
no word is written before its bits are set.

A load's first word may reach the lane input register at the same edge as its
operation, never earlier, or its bank write could come at or before the set
and leave the bit set. The top sends it one edge later at the earliest, since a
beat goes to the crossbar only in the cycle after its load dispatches.

A stream waits on the pending bits of every register it reads, except its own
operation's ``vd``. The dispatch rules keep every other writer of that register
out of flight, so a set bit there can only be the operation's own, whose writes
come after its reads. The S reads of a routed-B operation follow the same rule
where its ``vb`` is its ``vd``.

An older operation that reads a register never waits on the bits of a younger
writer of it, because the dispatch rules hold the younger writer at the top
while the older reader is in flight.

Operand streams and collectors
------------------------------

Streams A, B and C (only those the current operation uses) each walk slots 0 to
``nslots - 1``, and the S stream walks the slots of a store or a routed-B
operation. A stream needs the whole word of every slot, except that on its last
slot a low half alone is enough where only the low element there is active. The
S stream always needs the whole word, since the register path can move any
element of a beat to any place.

A stream fills one collector entry per slot and stays on the slot until the
entry holds what it needs. In each cycle, for its slot ``(v, p)``:

* If a bypass source holds what the slot needs, the stream takes it, and the
  entry loads at the end of the cycle.
* Where the slot needs the whole word and a source holds its low half alone (the
  early low result of one pipe, or the word of a producer whose high element is
  inactive there), streams A, B and C take the low half, so that the low element
  can issue, and stay on the slot until the whole word comes from a source or
  from the bank. The S stream and a B stream that takes routed words never take
  a half alone.
* Otherwise, once the slot's pending bit is clear (subject to the own-register
  rule above), the stream requests a bank read of the slot. The read brings the
  whole word, which lands in the entry at the end of the next cycle.

A stream moves to the next slot in the cycle in which it takes the last of what
the slot needs from a source or its bank read is granted.

A slot is never read from its bank at the edge that writes it. Every word in the
result write queue or the lane input register that writes a bank has its slot's
pending bit set until the edge that writes it, so no stream requests a read of
that slot in the cycle that ends with the write. A stream that reads its own
operation's ``vd`` reads each slot before the operation writes it.

A stream starts on the next operation in the cycle in which it completes the
current one's last slot and reads its first slot in the next cycle, so a stream
loses no cycle between operations. B, while it takes routed words, takes whole
words from the register path (see S engine and routed B).

Worked case (a consumer one element longer than its producer). Producer
``vmadd v24`` with ``vl`` 7 writes the low half of slot 0 in lane 3 (element 6)
and leaves the high half (element 7). The consumer ``vmadd v25 = v24 * v5 + v6``
with ``vl`` 8 needs both halves there. Its stream A takes the low half from the
result register in the cycle in which the producer's word is complete, and the
consumer's low element goes into the pipe at the end of the next cycle. The
high half is the register's old contents, but the slot's pending bit stands for
the whole slot, so the stream waits for the producer's bank write and then
reads the word from the bank. Lanes 0 to 2 chain as for equal lengths, and lane 3 sets the
consumer's latency (see Pipeline and latencies).

Each bank has one read port and an arbiter that grants one read per cycle with
the priority A, B, C, S. Two streams that name the same register at the same
slot share one read. A read issued in cycle ``t`` (address to the macro at the
edge that ends ``t``) lands in its collector entry at the edge that ends
``t+1``. Streams that lose arbitration fall behind and are realigned in the
collectors, so a conflict costs cycles but never a wrong slot.

The collectors are queues of three entries for A, B, C and S, each entry with a
present bit for each half, and the heads of A, B and C are the pipes' operand
registers. A take from a source loads the word and sets the present bits of the
halves taken, and a bank read lands the whole word. Slot ``p`` issues when the
heads it needs hold the halves of its active elements and the pipes are not
held. With two pipes, pipe 0 takes the low element and pipe 1 the high element
in one cycle. With one pipe, the pipe takes the low element once the low halves
it needs are present, and the high element at the earliest in the next cycle.
The low result waits in an assembly register until the high result completes
the word. A slot whose high element is inactive issues once. A slot with no
active element in this lane (a routed-B operation gives every lane
``ceil(vl / 8)`` slots) still passes the pipe, with an empty mask, and writes
nothing.

Bypass
------

The bypass sources are:

* the result word, valid only in the cycle in which it is complete in the
  result register (with one pipe, the cycle in which the high result of the
  slot arrives, or the low one where the high element is inactive). Where the
  high result completes it, the low half comes from the assembly register;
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

At most one source holds a slot that a stream looks up, since the dispatch rules
keep one writer of a register in flight and a word is a source in one place at a
time. The lane ORs the matching sources' halves.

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
overwritten, and writes stay in order, because the lane issues slots in order
and the queue is first in, first out. A result and a load word never target the
same row in one cycle, since the dispatch rules never put a load in flight with
another writer of its register.

Load words
----------

The lane input register captures ``lw_*`` at the edge that ends the crossbar
cycle, and at the next edge writes bank ``(lw_reg + lw_slot) mod 4``, row
``2 lw_reg + lw_slot / 4``, with the half mask. Load words are never refused.

S engine and routed B
---------------------

The S engine works in order over the stores and routed-B operations of this
lane, from a job queue of two entries. Its S stream walks slots 0 to
``nslots - 1`` of ``vd`` (a store) or ``vb`` (a routed-B operation), under the
same pending and bypass rules as the operand streams, and fills one S queue
entry per slot with the whole word. The S queue head drives ``rd_data_o``,
``rd_valid_o`` is high while the head holds both halves, and ``rd_ready_i``
pops the head.

A routed-B operation goes to all four lanes, with ``nslots`` equal to
``ceil(vl / 8)``, and pushes its S job at the edge at which it enters the
next-op register. The B stream then takes its words from the register path
instead of a bank, whole words only. The lane's routed-B input register (64
bits and a valid) takes ``xb_data_i`` at the edge at which ``xb_valid_i`` and
``xb_ready_o`` are high, and the word enters the B collector at the next edge.
``xb_ready_o`` is a register. It is high while the B stream takes routed words
and the B collector, counting the word in the input register, will have room
for one more after the coming edge. A lane with no active element still makes
the S reads that the crossbar needs, takes its ``xb`` words and writes nothing.
It sets no pending bit.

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
cycles. A start that comes while the engine is busy is ignored. The top's BIST
control holds the start in the cycle that begins at the edge at which its wait
ends, and the engines run the march in the 1,280 cycles from the next edge. The
last read is compared in the cycle after the march, the control sees the
engines idle in the next cycle and returns to idle at its end, and
``iss_ready_o``, a register, is high from the end of the cycle after that. BIST
therefore holds ``iss_ready_o`` low for 1 + 1,280 + 1 + 1 + 1 = 1,284 cycles
from the edge at which the wait ends (interface notes, BIST). The run ends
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
active, in every cycle that follows a cycle in which BIST is requested or
running, and when the queue will be full after the coming edge. The interface notes give the reset cycles.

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
   * - WAW, load
     - VLOAD
     - writes its ``vd`` (VMADD, VADD, VMUL or VLOAD)
   * - WAW, after a load
     - VMADD, VADD, VMUL
     - is a VLOAD of its ``vd``
   * - WAW, arithmetic
     - VMADD, VADD, VMUL
     - is an arithmetic operation that writes its ``vd``
   * - WAR, load
     - VLOAD
     - is an arithmetic operation or a store that reads its ``vd``
   * - WAR, after a store
     - VMADD, VADD, VMUL
     - is a store of its ``vd``
   * - WAR, arithmetic
     - VMADD, VADD, VMUL
     - is an arithmetic operation that reads its ``vd``

An arithmetic operation reads ``va``, ``vb`` and ``vc`` (VMADD), ``va`` and
``vc`` (VADD) or ``va`` and ``vb`` (VMUL), routed or not. A store reads ``vd``.
Stores and reserved opcodes wait for nothing.

These rules keep every register's writes and reads in program order where the
lanes alone would not. A load can write a register at any time, because its
beats come when the cache sends them. A load to ``v1`` must therefore wait for
every older operation that still reads or writes ``v1``, and an arithmetic
operation that writes ``v1`` must wait for an older load to ``v1`` whose beats
have not all come, or the late beats would replace its result. A store may be
held by ``st_ready_i`` for any time, so no write of its register may pass it.

Two arithmetic operations on one register are kept apart at the top as well. A
lane holds one pending bit per slot and promotes an operation as soon as the
streams have left the one before it, so the bank writes of an older writer would
clear the bits of a younger writer of the same register, and its readers would
take the older value. The younger operation therefore waits at the head of the
issue queue until the older one completes, and so does an arithmetic operation
whose ``vd`` an older arithmetic operation in flight still reads.

An accumulate chain (one ``vd`` written op after op, as in
``vmadd v1 = v2 * v3 + v1``) therefore dispatches each operation only once the
one before it has completed, and it does not chain through the bypass (see
Pipeline and latencies, Accumulate chains).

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
  straight while the beat after it in its load is already buffered. It applies
  when, in the state that the transfer's edge gives, the tag's entry (epoch not
  compared) is allocated with its load dispatched, the beat is the entry's next
  beat to deliver, and the beat after it has been received (the port
  register's beat included). The taken beat crosses in that cycle and the next
  cycle begins with a deliverable beat, so the port stays closed for both.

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
  or on ``xb_*`` into every lane's routed-B input register in the same cycle,
  unregistered from the lanes' S queue heads to those registers.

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
elements in both formats. Two more cases are measured in the same way. A
consumer one element longer than its producer, where the producer ends on a
lone low element (1, 3 and 7 elements), gives
``FIGURE chained_longer_consumer_latency``. An accumulating consumer
(``vmadd v24 = v5 * v6 + v24`` right behind a producer of ``v24``), at the
lengths and formats above, gives ``FIGURE chained_accumulate_latency``.

The run also issues an accumulate chain of 32 VMADDs of 64 elements in each
format (``vd`` equal to ``vc``, op after op, operands in three banks at every
slot) and prints ``FIGURE chained_accumulate_dispatch_interval``. Dispatch is
not seen at the ports, so the completions and the issue port's acceptances of
the second half of the chain stand in for it. In that half each completion
follows its dispatch by the same cycles, and each acceptance follows a dispatch
because the issue queue is full. The figure is the worst interval between
successive events of either kind. ``MADD_PIPES`` is read from ``CONFIG`` and
printed as ``FIGURE madd_pipes_per_lane``. The accumulator and its factors are
loaded with values near one, so that the chain stays finite.

The chaining run checks function only: every bank write and every store against
the reference model, under the watchdog. The latencies are judged by the
sign-off goals on the printed figures, against the specification's limits of
8 cycles for each latency and ``16 / MADD_PIPES`` cycles for the accumulate
interval. The figures of the RTL are in Known misses and weaknesses.

With one pipe a 64-element operation issues its eight slots in 16 cycles, and a
dependent operation chained right behind it needs slot 0 eight cycles after the
bypass delivers it. With two pipes the slots issue in 8 cycles, and the
dependent needs slot 0 exactly when the bypass delivers it. In both cases the
chained operation loses no cycle, and 64-element VMADDs issue every
``16 / MADD_PIPES`` cycles, which gives ``4 * MADD_PIPES`` multiply-adds per
cycle with loads streaming to other registers, as long as none writes a register
that an arithmetic operation in flight writes or reads (see Accumulate chains).

A consumer one element longer than its producer
------------------------------------------------

The producer's last slot in the lane holding its last element has the low
element alone, and the consumer needs the high half as well, which is the
register's old contents. The slot's pending bit covers both halves, so the
consumer's stream takes the low half from the bypass and waits for the
producer's bank write before it reads the whole word from the bank. The case of
one element (producer ``vl`` 1, consumer ``vl`` 2, lane 0 only) is the
tightest, since no other lane issues a full slot after it. Cycle ``t`` is the
cycle at whose end the producer's element goes into M1, and each step assumes
that no load word takes the bank.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t+7``
     - Producer's word (low half alone) complete in the result register. The
       consumer's stream A takes the low half at the end
   * - ``t+8``
     - The consumer's low element goes into M1 at the end. The producer's word
       is written to its bank at the end
   * - ``t+9``
     - Pending bit clear, bank read of ``(v24, 0)`` issued
   * - ``t+10``
     - The word lands in the consumer's entry at the end
   * - ``t+11``
     - The consumer's high element goes into M1 at the end

The consumer's last element goes in 11 cycles after the producer's. Where the
producer has a full slot in another lane (``vl`` 3 and 7), its last element goes
in a cycle after the lone one, and the consumer takes 10 cycles. With two pipes
both elements go in at the end of ``t+11``.

Accumulate chains
-----------------

An accumulating consumer (a producer of ``v1`` and ``vmadd v1 = v2 * v3 + v1``
right behind it) does not chain. The WAW rule for arithmetic holds it at the
head of the issue queue until the producer completes, which comes after the
producer's last bank write, the lanes' reports and the completion stage. It then
dispatches and reads ``v1`` from the bank.

A chain of 64-element accumulating VMADDs therefore dispatches each operation
only after the one before it completes, instead of every ``16 / MADD_PIPES``
cycles. The measured figures are in Known misses and weaknesses.

Routed B
--------

A routed B operand passes the S queue of every producer lane and the routed-B
input register of every consumer lane (see S engine and routed B). Cycle ``t``
is the cycle at whose end the producer slot's last element goes into M1.

.. list-table:: Chained routed B
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t+7``
     - Word complete in the result register. Each producer lane's S stream
       takes it into its S queue entry at the end
   * - ``t+8``
     - Each producer lane shows the entry on ``rd_data_o`` with ``rd_valid_o``
       high. The register path takes the beat when every lane shows
       ``rd_valid_o`` and ``xb_ready_o``, and every lane's routed-B input
       register loads its word at the end
   * - ``t+9``
     - The word enters the B collector at the end
   * - ``t+10``
     - Routed B operand at its collector head. The consumer's first element
       goes into M1 at the end
   * - ``t+11``
     - With one pipe, the consumer's second element goes into M1 at the end

With one pipe the consumer's last element thus goes in 11 cycles after the
producer's from a producer slot with two active elements, and with two pipes
10. The S stream takes whole words only, so from a producer slot with one
active element it waits for the bank write, the pending bit and a bank read,
which puts the consumer's element in 13 cycles after the producer's with either
number of pipes.

Loads
-----

A beat's latency counts from its start cycle to the cycle at whose end its
words are written to the banks, both counted. The start cycle is the latest of
the cycle in which the beat is on the port, the cycle in which the previous beat
of its load crosses to the lanes, and, for beat 0, the cycle that begins at the
edge at which its load dispatches. A beat that goes straight through takes
exactly 3 cycles. Every beat, beat 0 included, must take at most 6 cycles.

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
waits are other loads' crossings, and with enough loads in the buffer they take
a beat past the limit (see Known misses and weaknesses). A port beat never
waits for the crossbar, since no buffer read meets it (see Draining). The load
word wins its bank's write port, so a bank conflict adds nothing.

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
     - abandoned, no response (the interface notes give the effect of an
       abandoned write)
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
* The register path crosses both levels in one cycle, from a lane's S queue
  head through ``rd_*``, the top's take decision and crossbar and ``xb_*`` into
  every lane's routed-B input register. This is the longest path between
  partitions (see Register path).

Register path
-------------

The figures below come from the place-and-route of the RTL of 0b200b1, whose
lanes and register path are those of today, in runs L25 and T33 (the make
signoff of 0b200b1), analysed at SS (0.63 V, 100 C) and FF. Budgets count from
each lane's mean clock arrival, as the lane constraints do. The lanes stand
62.64 um wide in a row with 10 um channels, every lane pin is on the lane's
north edge, and the crossbar stands in four slices in the north strip, one above
each lane, so a word from lane 0 to lane 3 crosses about 220 um. The top's share
also carries the difference between two lanes' mean clock arrivals, 17 ps
between the lane clock pins in T33.

.. list-table:: Measured on the routed databases (SS)
   :header-rows: 1

   * - Path
     - Figure
   * - Lane, S queue head to ``rd_data_o`` (budget 291 ps)
     - 206 ps, of which 94 ps clock to output. The S queue head registers
       stand 2 to 14 um below the pins
   * - Lane, ``rd_valid_o`` (budget 291 ps)
     - 174 ps
   * - Top, ``rd_data_o`` pin to ``xb_data_i`` pin, gather and permutation
     - 397 ps (lane 0 to lane 3) to 425 ps (worst, lane 0 to lane 0).
       ``xb_data_i`` arrives 591 ps after the launching lane's mean clock
       arrival, 289 ps inside its budget of 880 ps
   * - Top, ``rd_valid_o`` pin through the take decision to ``rd_ready_i``
     - 439 ps, arriving 112 ps before the lane needs it
   * - Lane, ``xb_data_i`` to the routed-B input register
     - 36 ps of pin and input buffer, and 135 ps of hold buffers that the early
       budget of 0 ps asks for
   * - Lane, routed-B input register to the B collector entry
     - 293 ps: 83 ps clock to output, 210 ps of fill multiplexers and the wire
       down to the collectors, then 22 ps of setup. The B collector entries
       stand 43 to 65 um below the pins
   * - Lane, ``rd_ready_i`` to the S queue's clock gate
     - 14.5 ps of slack, the least of the register path
   * - Lane, result register (high half) and assembly register
     - 22 to 65 um and 10 to 42 um below the pins
   * - FF, top crossbar and lane output
     - at least 63 ps through the crossbar, and ``rd_data_o`` at least 258 ps
       after the lane's clock pin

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

The top's own logic is planned at about 18,000 logic cells. Its two crossbars
(``vfu_permute``, one for loads and one for the register path) each map eight
32-bit outputs from eight inputs under a 3-bit select per output, which is 256
one-bit eight-to-one multiplexers, 512 for the two. The kit's libraries have no
multiplexer cell, and a crossbar synthesized alone with them takes 2,888 cells
(11 AND-OR cells for each bit and 72 inverters for the selects, 294 um\ :sup:`2`
in LVT), so the two take about 5,800 cells. The rest of the top's logic
(sequencer, load return control, register path control, store port, AXI4-Lite
slave, configuration and BIST control) takes the other 12,100. The RTL of
0b200b1 synthesizes to 17,901 logic cells, 19,832 with buffers and ties (about
2,500 um\ :sup:`2`). With its four macros (936 um\ :sup:`2`) it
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
     - 18,000
     - 114,000
   * - Logic cells at first synthesis, without buffers and ties
     - 23,486
     - 17,901
     - about 112,000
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

Operand latency change (specified, not built)
=============================================

The RTL does not contain this change, and nothing in the sections above depends
on it. It is specified so that the chained operand latencies can come within
the limit of 8 cycles, and it was reviewed on this text alone (design review
notes, Review of the operand latency rules). It changes the dispatch rules and
the lane as follows.

Rules
-----

* Dispatch. The two arithmetic rows (WAW, arithmetic and WAR, arithmetic) go,
  so two arithmetic operations on one register dispatch back to back and the
  lanes keep their writes and reads in order. Every other row stays.
* Promotion takes a second condition. No older arithmetic operation of the lane
  has a result word of the same ``vd`` left to write, in the issue queue (an
  older operation with slots left to issue), a pipe stage, the assembly
  register, the result register or the result write queue. A word that leaves
  the result write queue at the promoting edge no longer counts. A word with an
  empty mask writes no bank, and it counts until it leaves the queue. The
  condition does not hold the operation's streams or its pipe issue, so an
  accumulating operation still chains on its predecessor's results.
* Pending bits cover each half of a slot (32 x 8 x 2). A load sets the bit of
  every half that holds one of its active elements (``8p + 2j + h < vl``), an
  arithmetic operation sets the bits of the halves of its active elements one
  edge after it becomes current, and a bank write clears the bits of the halves
  in its mask. Because a younger writer of a register is promoted only once the
  older one has written its last word, its bits are set only after every bit of
  the older one has cleared.
* A result word is written only at an edge after the one that set its
  operation's bits, and for an operation with no active element in the lane
  after the edge after its promotion. The word waits at the head of the result
  write queue for it, at most two edges after the older operation's last word of
  the register is written. Without the rule the first word of an operation
  promoted late could reach its bank before its bits are set, and the set would
  leave a bit that no write clears.
* A stream ignores the bits of its own operation's ``vd`` only once the
  operation is current. Before that edge the bits may belong to an older writer
  of the same register, and the stream waits on them. This orders an accumulate
  chain, and the S reads of a routed-B operation follow the same rule for its
  ``vb``.
* A bank read brings the missing needed halves whose bits are clear. A slot is
  not read from its bank in a cycle in which a write queue entry or the lane
  input register holds any half of it, since one half can be readable while
  the other is not.
* With one pipe, the pipe first takes the element whose halves are present in
  every head it needs (the low one when both are), and the pipe tag records
  which element went first. The result word is valid in the cycle in which the
  second result of the slot arrives, and either half comes from the assembly
  register when its element went first.
* Words of one slot from two arithmetic operations can be in flight together,
  but only after the younger operation has issued that slot, when no stream
  looks the slot up any more, so at most one bypass source still holds a slot
  that a stream looks up.

Chained transfer
----------------

The routed-B input register and its valid go. The B collector takes
``xb_data_i`` at the edge that ends the cycle in which the register path offers
it. The entry that B fills next loads ``xb_data_i`` at every edge while B takes
routed words, and ``xb_valid_i`` only sets that entry's present bits and moves
its count, so that ``xb_valid_i`` reaches no register enable or clock gate.
``xb_ready_o`` is high when the B collector will have room after the coming
edge.

A word that completes in the result register in this cycle can cross to the
other lanes' B collectors in the same cycle, the crossbar's counterpart of the
direct bypass. The lane offers it on ``rd_*`` when, in this cycle,

* the S stream stays on slot ``(v, p)`` and its entry for that slot is at the
  head of the S queue, or the S queue is empty;
* the result register holds the word of ``(v, p)``, new in this cycle, that
  completes it (with one pipe, its second element or its only one);
* the result word holds every half that the entry is missing.

The lane decides this at the edge before, from the tag of the element in the
last pipe stage (the one that will complete the word, with the pipes not held)
and from the S stream's slot and entry, into the register ``chain_q`` (one bit
for each half). In the next cycle ``rd_data_o`` takes each half that ``chain_q``
marks from the result word and the other halves from the S queue head, and
``rd_valid_o`` is high, so both come from registers through one multiplexer.
The S stream takes the word from the result register as from any bypass source.
If the register path takes it at that edge (``rd_ready_i``), the stream moves on
and the word leaves no S queue entry. Otherwise it stays in the S queue and
crosses later from the head. ``rd_ready_i`` pops the S queue as it does today.
Where the S queue is empty, the stream's take of the chained word and that pop
cancel, so the queue stays empty and its count never goes below zero. The
chained transfer adds no logic between ``rd_ready_i`` and the S queue's
registers and clock gates, since that path is the tightest of the register path
(see Register path).

``chain_q`` must be set only when the conditions will hold in the next cycle,
and which entry is then the head depends on whether the head leaves at the
coming edge. The S stream may still stay on an older slot whose chained word is
offered in the deciding cycle, or an older complete entry may be at the head,
and both leave only with ``rd_ready_i``. ``chain_q`` therefore takes
``rd_ready_i`` of the deciding cycle at its input. This path ends at
``chain_q`` and at no S queue register or clock gate, and it is timed at the
lane's placement. If it misses there, ``chain_q`` is set only where the
conditions hold whether or not the head leaves, which costs one cycle on every
beat that follows a beat taken in the deciding cycle. A ``chain_q`` set on the
assumption that the head leaves would send the older entry's halves with the
new word's halves as one beat.

Latencies with the change
-------------------------

Cycle ``t`` is the cycle at whose end the producer slot's last element goes
into M1, as in Pipeline and latencies.

* A consumer one element longer than its producer finds the high bit of the old
  high half clear and reads that half from the bank as soon as it reaches the
  slot. With one pipe its high element goes in first and its low element at the
  end of ``t+8``, 8 cycles after the producer's.
* An accumulating consumer dispatches in the next cycle, its stream C waits on
  the producer's bits of ``v1`` because it is not yet promoted, and it takes
  the low half from the result register in ``t+6`` and the word in ``t+7``. Its
  last element goes in at the end of ``t+8``. It is promoted at the edge that
  writes the producer's word and sets its bits one edge later, well before its
  own word is complete in ``t+15``.
* A chained routed B operand crosses in ``t+7``. With one pipe the low result is
  taken into the S queue entry in ``t+6`` and ``chain_q`` is set for the high
  half at the end of ``t+6``. Every lane's B collector loads its word at the
  end of ``t+7``, and the consumer's first element goes in at the end of
  ``t+8`` and, with one pipe, its second at the end of ``t+9``.

In a chain of 64-element accumulating VMADDs with one pipe, where ``s`` is the
cycle at whose end operation N's slot 0 low element goes into M1 and no load
word takes the bank of a result:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``s`` to ``s+15``
     - N issues slot ``p`` at the end of ``s+2p`` (low) and ``s+2p+1`` (high)
   * - ``s+2p+8``
     - N's word of slot ``p`` complete. It is written at the end of ``s+2p+9``
   * - about ``s+13``
     - N's streams have left slot 7 and N+1's streams start. N+1's stream C waits
       on N's bits of ``v1`` and reads slot ``p`` from the bank once N has
       written it, or takes it from the bypass
   * - ``s+16`` to ``s+31``
     - N+1 issues its slots, one element per cycle
   * - ``s+23``
     - N's last word written at the end. N+1 is promoted at the same edge and
       N+2 enters the next-op register
   * - ``s+24``
     - N+1's pending bits set at the end. N+1's slot 0 word is complete and is
       written at the end of ``s+25``, the first edge after the set
   * - about ``s+27``
     - N+1's streams have left slot 7 and N+2's streams start
   * - ``s+32``
     - N+2 issues its slot 0

An operation of the chain thus issues every 16 cycles, as independent
operations do. N+2 starts 5 cycles before it needs to, so a result that waits
up to 5 cycles for its bank behind load words costs nothing.

.. list-table:: Figures of the chaining run with the change, by reasoning
   :header-rows: 1

   * - ``FIGURE``
     - One pipe
     - Two pipes
   * - ``chained_operand_latency`` (A, B, C)
     - 8
     - 8
   * - ``chained_routed_b_latency``
     - 9 (8 with one active element in the consumer's slot)
     - 8
   * - ``chained_longer_consumer_latency``
     - 8
     - 8
   * - ``chained_accumulate_latency``
     - 8
     - 8
   * - ``chained_accumulate_dispatch_interval``
     - 16
     - 11 (8 and 11 in turn)

The change leaves two misses:

* With one pipe a chained routed B operand takes 9 cycles where the consumer's
  slot has two active elements in a lane, one over the limit, and no path
  through the crossbar reaches 8 for every pattern. A consumer lane can take
  two elements that were both high elements in the producer's lanes, and with
  one pipe those results complete together, 7 cycles after the producer's last
  element. The lane's one pipe then takes them in two consecutive cycles, and
  the second goes in 9 cycles after the producer's last element however early
  the crossbar delivers. Sending the low results a cycle ahead of their words
  would reach 8 only for consumer slots that take at most one such high
  element, so it is not planned.
* With two pipes the next operation of an accumulate chain enters the next-op
  register only when the one ahead of it is promoted, 8 cycles after that one's
  predecessor issued its last slot, and its streams then need 4 cycles to reach
  the pipes. The chain then issues an operation after 8 and 11 cycles in turn,
  9.5 on average, against 8.

Budget of the chained transfer
------------------------------

The chained transfer removes the registers at both ends of the register path
as built, so the path runs from a register in the launching lane to the B
collector in every lane. The budgets count from each lane's mean clock arrival,
as the lane constraints do, and share the 1,141 ps that the period leaves after
35 ps of setup uncertainty. They are derived from the figures of runs L25 and
T33 (see Register path) and from the floorplan.

The lane output adds two multiplexers to the path as built: the one pipe's
choice between the assembly register and the result register for each half
(either element of a slot can go first), and the chained multiplexer between
the result word and the S queue head, whose select comes from ``chain_q``. The
measured path from the S queue head spends 112 ps between its register and the
pin over at most 14 um of wire, so the new output takes at least 94 ps of clock
to output, 35 ps for each multiplexer and those 112 ps, which is 276 ps. The
result register stands up to 51 um further from the pins, and at the 60 ps that
a buffer and 65 um of wire are estimated to take, that adds about 45 ps, so we
expect 276 to 320 ps. The multiplexers and the longer wire are estimates. The
new lane input is the routed-B input register's fill path without the register: 36 ps of
input buffer, 210 ps to the entry and 22 ps of setup, 268 ps before any hold
buffer. The raised early budget and the fill multiplexers delay the earliest
data, so few hold buffers should remain on it. The top keeps its crossbar,
425 ps.

.. list-table:: Planned split (SS, from the lanes' mean clock arrival)
   :header-rows: 1

   * - Part
     - Budget
     - Estimate or measure
     - Lane constraint
   * - Lane output, ``rd_data_o``
     - 330 ps
     - 276 to 320 ps
     - output delay 811 ps (from 850)
   * - Top, ``rd_data_o`` to ``xb_data_i``
     - 480 ps
     - 425 ps measured
     - 
   * - Lane input, ``xb_data_i`` into the B collector
     - 331 ps
     - 268 ps
     - input delay 810 ps (from 880), early 50 ps (from 0)
   * - Total
     - 1,141 ps
     - 969 to 1,013 ps
     -

``rd_valid_o``, ``xb_ready_o``, ``rd_ready_i`` and ``xb_valid_i`` keep their
budgets (output 850 ps, input 700 ps). ``rd_valid_o`` gains one OR of two
registers. The early budget of ``xb_data_i`` rises to 50 ps, as for ``lw_*``,
since the crossbar alone gives at least 63 ps at FF. The top and the lane input
keep more than 50 ps of margin. The lane output keeps 54 ps at 276 ps but only
10 ps at 320 ps, and the path across both levels keeps 128 ps at the worst
estimate, so we expect it to close at 850 MHz, with the lane output as the
part at risk. The estimates of the multiplexers and the wire are not measured
and must be judged at the lane's placement before routing.

The path adds the register ``chain_q`` (two bits) and the multiplexers on
``rd_data_o`` in each lane, and removes the routed-B input register (64 bits)
and its valid. It adds no port. If the lane output misses at placement, the
second attempt places a copy of the result word (64 bits) beside the ``rd_*``
pins, loaded at the edge that sets ``chain_q``, so that ``rd_data_o`` leaves a
register through one multiplexer as the S queue head does (about 240 ps). If the
top misses, the third attempt places each lane's part of the permutation (the
64 output bits that go to that lane) in the strip right above its ``xb_data_i``
pins and each lane's gather above its ``rd_data_o`` pins, so that every word
crosses the strip once.

The change adds 193 flops to a lane: 256 pending bits for the second half of
every slot and the two of ``chain_q``, less the 64 bits of the routed-B input
register and its valid. At about 0.3 um\ :sup:`2` a flop, that is about
60 um\ :sup:`2`, under one point of the lane's outline. Their logic is judged at
the lane's synthesis.

Known misses and weaknesses
===========================

* The chained operand latency limit of 8 cycles is missed with one pipe, as
  measured by the chaining run on the RTL of 0b200b1 (seeds 1 to 3). A routed B
  operand takes 13 cycles (11 from a full slot), a consumer one element longer
  11 (10 where the producer has more than one element) and an accumulating
  consumer 18 (17 from a lone element), and an accumulate chain of 64-element
  VMADDs dispatches every 32 cycles against 16. Direct operands take 8. The
  causes are the pending bit for a whole slot, the S queue register and the
  routed-B input register on the routed path, and the dispatch rules that hold
  an arithmetic operation for another one on its register (see Pipeline and
  latencies). The change that would remove them is specified but not built,
  and with one pipe it would still leave a routed B operand at 9 cycles (see
  Operand latency change).
* With ``MADD_PIPES`` set to 2, which is not built, the chaining run on the RTL
  of 175d0c9 measures a routed B operand at 13 cycles, a consumer one element
  longer at 11 and an accumulating consumer at 17, against 8, and an
  accumulate interval of 24 cycles against 8. Two pipes therefore miss the
  latency limits as one pipe does. The workload run measures 7.97 multiply-adds
  per cycle against 8 and fails that check. The arithmetic, conflicts and
  scalar runs pass with two pipes.
* With loads streaming, the conflicts run at 48d6c33 (sign-off's seed)
  measures routed-B VMADDs at 3.88 multiply-adds per cycle with one pipe, 97%
  of the direct rate of 4, and at 6.40 with ``MADD_PIPES`` set to 2, 80% of
  the direct rate of 8. The S reads that feed them lose bank arbitration to
  streams A and C.
* ``ld_ready_o`` also falls for a cycle after a beat is taken that will go
  straight while the beat after it is buffered. On beats returned in random
  order this costs load-port throughput, about 11% more cycles than without
  that lookahead in a module-level check of 3,000 loads per seed. A stale beat
  whose entry and index match costs a cycle as well, since the epoch is not
  decoded.
* Load data misses the limit of 6 cycles when dispatched loads have their
  beats waiting in the buffer together. The buffer serves a load under way
  before it starts another, so beat 0 of the second of two such loads already
  waits for all eight beats of the first. No drain order keeps the limit once
  five or more such loads wait at once, because the crossbar carries one beat
  per cycle and a beat must cross no later than the fourth cycle after its
  start cycle. The case is VLOAD A of ``v``, then VLOAD B of ``v``
  and VLOADs C, D and E of ``v+1``, ``v+2`` and ``v+3``, each of 64 elements
  with its own entry. B waits for A at the head of the issue queue (WAW, load),
  and C, D and E wait behind it. The cache returns all 32 beats of B to E, each
  load's beats in a shuffled order, and then A's eight beats. A completes, and
  B, C, D and E dispatch in four consecutive cycles with every beat buffered.
  B drains first, and C, D and E follow in the turn from B's entry
  (Draining). The load served last sends its beat 0 after the 24 beats of
  the other three: 24 cycles when it is E, the last to dispatch, and 26
  when it is C, which dispatched two cycles before E. The loads run at
  c422732 holds both cases (with entries 1, 5, 2, 0 and 7 for A to E the
  turn serves B, E, D and C) and measures 26 cycles for the worst beat
  (``bench_max_load_beat_latency_max_buffered``, pending). Beats in order
  take at most 3 cycles.

Verification
============

The load return rules and the dispatch and chaining rules are model-checked in
Murphi (``model/load_return.m`` and ``model/sequencer.m``) at the smallest size
at which requests collide. The self-checking top-level testbench is written from
this specification and the interface notes, against the reference model, and
its runs are listed with the faults they cover in the design review notes.

The sequencer model holds the issue queue head, the in-flight table with the
dispatch rules, and one lane with its op queue, next-op register, promotion,
pending bits, streams A and C, the S engine with stores and routed operands, a
pipe, the result register, the result write queue and the lane input register.
Every operand, store read and routed read is checked against the version of its
slot that program order gives, and every bank write against the order of the
writes. The model also checks that no read meets a write of its row, that at
most one bypass source holds a slot that a stream looks up, that no result is
written before its operation's pending bits are set, that a register has at
most one writer in flight, and that no state stalls with work left. It runs
with the lane's rules as built and with the rules of the operand latency change
(see Operand latency change), in which a load is the only writer of its
register in flight. Runs with each of the change's rules for two arithmetic
writers taken out, and with the rule that orders a store behind the next-op
register taken out, stop on the fault that the rule prevents. The model leaves
out:

* the halves of a word: takes of a low half alone, the change's pending bits
  and bank reads per half, and the order of the two elements in one pipe;
* operand B, which behaves as C, and the other lanes. A routed operand reads
  its C through the S engine and reaches collector C through one staging
  register, as the routed-B input register does;
* more than two slots an operation, three registers, three operations in flight
  (four with one register) and two entries in the collectors and the S queue;
* the pipe's depth (one stage stands for M1 to M6), the second write of the
  result write queue in one cycle and the pipe hold's early edge;
* the order of a load's beats, which reach the lane input register in order
  with any gaps, and both resets;
* progress beyond stalls. A state from which every step returns to itself is
  found, but a cycle of states that makes no progress is not.
