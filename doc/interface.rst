===================
Kelso-VFU interface
===================

``kelso_vfu`` talks to the core over four links on ``core_clk`` (issue,
completion with exception status, load return and store) and to software over an
AXI4-Lite slave on ``axi_clk``. Every valid/ready pair transfers at a rising edge
of its clock at which both are high. Every output is driven from a register,
except that ``iss_ready_o`` and ``ld_ready_o`` are their register ANDed with the
AXI4-Lite reset pipeline, so that they fall in the first core cycle after an
AXI4-Lite reset is sampled.
Element, bank and latency rules are in the specification. These notes give what
is seen at the ports and registers.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``core_rst_n``
     - in
     - 1
     - core
     - synchronous reset of the core domain, active low
   * - ``axi_phase_i``
     - in
     - 1
     - core
     - high in the core cycle that begins two core edges before a rising
       ``axi_clk`` edge
   * - ``iss_valid_i``
     - in
     - 1
     - core
     - operation word offered
   * - ``iss_ready_o``
     - out
     - 1
     - core
     - issue queue takes a word
   * - ``iss_op_i``
     - in
     - 64
     - core
     - operation word
   * - ``cpl_valid_o``
     - out
     - 1
     - core
     - one operation completed (one-cycle pulse)
   * - ``cpl_tag_o``
     - out
     - 8
     - core
     - tag of the completed operation
   * - ``exc_fault_o``
     - out
     - 1
     - core
     - some active element has a flag that is enabled
   * - ``exc_elem_o``
     - out
     - 6
     - core
     - lowest faulting element, 0 when there is none
   * - ``exc_flags_o``
     - out
     - 5
     - core
     - OR of the flags of all active elements
   * - ``ld_valid_i``
     - in
     - 1
     - core
     - load beat offered
   * - ``ld_ready_o``
     - out
     - 1
     - core
     - unit takes a beat (a register, see Load return)
   * - ``ld_tag_i``
     - in
     - 4
     - core
     - load tag, ``{epoch, entry}`` (bit 3 epoch, bits 2:0 entry), also
       decoded without the epoch for the next cycle's ``ld_ready_o``
   * - ``ld_beat_i``
     - in
     - 3
     - core
     - beat index, beat ``b`` holds elements ``8b`` to ``8b+7``, also
       decoded for the next cycle's ``ld_ready_o``
   * - ``ld_data_i``
     - in
     - 256
     - core
     - beat data, element ``k`` in bits ``32k+31:32k``
   * - ``st_valid_o``
     - out
     - 1
     - core
     - store beat offered
   * - ``st_ready_i``
     - in
     - 1
     - core
     - cache takes the beat
   * - ``st_tag_o``
     - out
     - 8
     - core
     - tag of the store
   * - ``st_index_o``
     - out
     - 3
     - core
     - beat index, in order from 0
   * - ``st_last_o``
     - out
     - 1
     - core
     - last beat of the store
   * - ``st_mask_o``
     - out
     - 8
     - core
     - bit ``k`` set when element ``8 * index + k`` is active
   * - ``st_data_o``
     - out
     - 256
     - core
     - beat data, element ``k`` in bits ``32k+31:32k``
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi
     - synchronous reset of the AXI domain, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - axi
     - write address channel (byte address)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - axi
     - read address channel (byte address)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, clock gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, holds the SRAM macros off
   * - ``scan_in``
     - in
     - 74
     -
     - chain inputs, lane ``j`` bits ``16j`` to ``16j+15``, top core 64 to 71,
       AXI 72 to 73
   * - ``scan_out``
     - out
     - 74
     -
     - chain outputs, same order

There are no AXI protection signals. ``axi_clk`` is made inside from
``axi_phase_i`` and is not a port.

Handshake rules
===============

Issue
-----

* ``iss_ready_o`` is high when neither reset nor its pipeline is active, BIST
  does not hold it low (see AXI4-Lite registers, BIST), and the issue queue
  (four entries) has room.
* The issue unit may change or withdraw ``iss_op_i`` while ``iss_ready_o`` is low.
* The unit accepts every operation word. Reserved opcodes complete without
  effect or flags.

Completion
----------

* ``cpl_valid_o`` pulses once per accepted operation, unless ``core_rst_n``
  cancels it first. There is no back-pressure.
* At most one operation completes per cycle. Completions may come in any order,
  and the tag tells them apart.
* ``exc_fault_o``, ``exc_elem_o`` and ``exc_flags_o`` are valid with
  ``cpl_valid_o`` and mean nothing in other cycles. They are zero for VLOAD,
  VSTORE and reserved opcodes. ``exc_elem_o`` is a global element index.

Load return
-----------

* A beat transfers at an edge where ``ld_valid_i`` and ``ld_ready_o`` are high.
  The cache may change or withdraw a beat while ``ld_ready_o`` is low.
* ``ld_ready_o`` is a register and never depends on ``ld_valid_i`` in the same
  cycle. It is low while either reset or its pipeline is active, in every cycle
  that begins with a deliverable beat in the load return buffer (the
  specification defines deliverable), and in the cycle that follows a transfer
  whose beat will go straight to the lanes while the beat after it in its load
  has been received (the specification gives the exact condition). Otherwise
  it is high.
* That last case compares ``ld_tag_i`` and ``ld_beat_i`` of the transfer
  without the epoch, so a stale beat whose entry and index match lowers
  ``ld_ready_o`` for one cycle as well.
* Beats of one load may come in any order, and beats of different loads may
  interleave.
* Every beat that transfers is either used or dropped and counted in
  ``DROPPED_BEATS``. No beat is refused for its content.
* Register element ``8b + k`` of the load's ``vd`` receives element
  ``pattern[k]`` of beat ``b``, for every ``8b + k < vl``. Other elements of
  ``vd`` keep their contents.

Store
-----

* A store sends ``ceil(vl / 8)`` beats with indices 0 upward, and
  ``st_last_o`` is set on the last. Beats of two stores never interleave.
* Once ``st_valid_o`` is high, it stays high with every other ``st_*`` output
  stable until ``st_ready_i`` is high at an edge. Only ``core_rst_n`` withdraws
  an offered beat, in cycle ``ca+3``. Until then it stays offered and stable.
* Element ``k`` of beat ``i`` is element ``8i + pattern[k]`` of register ``vd``,
  or zero when that element lies in a lane that holds no active element of beat
  ``i``. Masked-off elements follow the same rule, and the cache ignores them.

AXI4-Lite
---------

* The slave decodes address bits 11:2. Bits 1:0 are ignored.
* ``s_axi_awready`` is high when the slave is out of reset and holds no write
  address. ``s_axi_wready`` is high when it is out of reset and holds no write
  data. AW and W may transfer in either order or together.
* A write takes effect after both its AW and W transfers. The slave carries it
  out in the ``axi_clk`` cycle that begins at the edge at which the later of
  its AW and W transfers. ``s_axi_bvalid`` rises at the edge that ends that
  cycle and stays high, with ``s_axi_bresp`` stable, until ``s_axi_bready``. AW
  and W of the next write are taken after that response.
* ``s_axi_arready`` is high when the slave is out of reset and has no read in
  progress. The slave carries out a read in the ``axi_clk`` cycle that begins
  at the edge of its AR transfer, and ``s_axi_rvalid`` rises at the edge that
  ends that cycle and stays high, with ``s_axi_rdata`` and ``s_axi_rresp``
  stable, until ``s_axi_rready``.
* Core-domain registers are read from copies that load on the core edge between
  two ``axi_clk`` edges. A read returns the value that the register holds in
  the core cycle that ends at the core edge inside the ``axi_clk`` cycle in
  which it is read.
* One read and one write may be in progress at once. A read of a register that
  overlaps a write to it returns the old or the new value. A read whose AR
  transfer follows the write's B transfer returns the new value.
* ``bresp`` and ``rresp`` are OKAY (``00``) or SLVERR (``10``). An SLVERR access
  has no effect, and its read data is 0.

Reset timing at the ports
-------------------------

Both resets are sampled on their own clock. Let ``ca`` be the first cycle in
which ``core_rst_n`` is low and ``c0`` the first cycle in which it is high again.
Let ``aa`` and ``a0`` be the same ``axi_clk`` cycles for ``s_axi_aresetn``.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Held low in cycles
     - First cycle in which they can be high
   * - ``iss_ready_o``, ``ld_ready_o`` (core reset)
     - ``ca+1`` to ``c0+2``
     - ``c0+3``
   * - ``iss_ready_o``, ``ld_ready_o`` (AXI reset)
     - the core cycles within ``aa+1`` to ``a0+2``
     - the first core cycle of ``a0+3``
   * - ``cpl_valid_o``, ``st_valid_o``
     - ``ca+3`` until the unit has new work
     -
   * - ``st_last_o``
     - ``ca+3`` until the next store beat
     -
   * - ``exc_fault_o``
     - ``ca+3`` until the next completion
     -
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - ``aa+1`` to ``a0+2``
     - ``a0+3``

``st_tag_o``, ``st_index_o``, ``st_mask_o``, ``st_data_o``, ``cpl_tag_o``,
``exc_elem_o`` and ``exc_flags_o`` are not reset and keep the value they have in
``ca+3`` until the next store beat or completion.

Transfers in cycles ``ca`` to ``ca+2`` are real (a completion, a store beat).
Operations that have not completed by ``ca+2`` are cancelled. Beats taken up to
``ca`` may or may not reach the banks. An access to a core-domain register gets
SLVERR when the first core cycle of the ``axi_clk`` cycle in which the slave
carries it out (see AXI4-Lite) lies in ``ca`` to ``c0+1``.

``s_axi_aresetn`` abandons the accesses in progress, and they get no response.
A write whose AW and W were taken and whose response the reset abandons may or
may not have taken effect.

No operation dispatches while the AXI4-Lite reset is in its pipeline (the core
cycles within ``aa+1`` to ``a0+1``). ``lane_en_i`` of every lane is high from
``ca+1`` to ``c0+6`` for a core reset.

Operation word
==============

.. list-table:: ``iss_op_i``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - 0 VMADD, 1 VADD, 2 VMUL, 8 VLOAD, 9 VSTORE, others reserved
   * - 4
     - fmt
     - 0 binary32, 1 HFP short (arithmetic only)
   * - 9:5
     - vd
     - destination (arithmetic, VLOAD), source register (VSTORE)
   * - 14:10
     - va
     - operand A (VMADD, VADD, VMUL)
   * - 19:15
     - vb
     - operand B (VMADD, VMUL)
   * - 24:20
     - vc
     - operand C (VMADD, VADD)
   * - 31:25
     - vl
     - vector length 1 to 64, 0 and 65 to 127 taken as 64
   * - 34:32
     - pattern
     - crossbar pattern 0 to 7 (VLOAD, VSTORE, routed-B arithmetic)
   * - 35
     - routed_b
     - VMADD, VMUL: B passes the register path with the pattern
   * - 38:36
     - entry
     - VLOAD: load return buffer entry 0 to 7
   * - 39
     - epoch
     - VLOAD: epoch bit of the load tag
   * - 47:40
     - tag
     - returned on ``cpl_tag_o`` (all operations) and ``st_tag_o`` (stores)
   * - 63:48
     - reserved
     - ignored

Fields that an operation does not use are ignored. The rounding mode, the
exception enables and the pattern itself are taken from the configuration
registers when the operation dispatches. Software that changes the configuration
waits for the completions of the operations that must use the old value and
issues those that need the new value after the write response. An operation in
flight across the write may use either value.

AXI4-Lite registers
===================

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 14 44

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - axi
     - RO
     - 0x4B564655
     - constant
   * - 0x004
     - CONFIG
     - axi
     - RO
     - 0x00001441
     - [3:0] ``MADD_PIPES``, [7:4] lanes (4), [15:8] macros (20)
   * - 0x008
     - ROUND
     - axi
     - RW
     - 0
     - [1:0] binary32 rounding mode (0 RNE, 1 RTZ, 2 RUP, 3 RDN)
   * - 0x00C
     - EXC_ENABLE
     - axi
     - RW
     - 0
     - [4:0] enable per flag, in flag order
   * - 0x010
     - STATUS
     - core
     - RO
     - 0
     - [0] busy (issue queue or in-flight table not empty), [1] BIST busy
   * - 0x020
     - PATTERN0
     - axi
     - RO
     - 0x00FAC688
     - identity, constant
   * - 0x020 + 4k
     - PATTERNk, k 1 to 7
     - axi
     - RW
     - 0x00FAC688
     - [23:0], source of element ``i`` in bits ``3i+2:3i``
   * - 0x040
     - BIST_CTRL
     - core
     - WO
     -
     - writing 1 to bit 0 requests BIST
   * - 0x044
     - BIST_STATUS
     - core
     - RO
     - 0
     - [0] busy (requested or running), [1] done since reset
   * - 0x048
     - BIST_FAIL
     - core
     - RO
     - 0
     - [19:0], bit ``4j+b`` lane ``j`` bank ``b``, bit ``16+q`` buffer macro
       ``q``
   * - 0x050
     - OPS_DONE
     - core
     - RO
     - 0
     - completed operations (every ``cpl_valid_o``), 32 bits, wraps
   * - 0x054
     - DROPPED_BEATS
     - core
     - RO
     - 0
     - dropped load beats, 16 bits, saturates at 0xFFFF

CONFIG shows the one pipe per lane that the unit is built with. Its bits [3:0]
follow ``vfu_pkg::MADD_PIPES`` (2 would read 0x00001442).
The identity pattern holds ``i`` in bits ``3i+2:3i``, which is ``0xFAC688``.
Axi-domain registers are reset by ``s_axi_aresetn`` and core-domain registers by
``core_rst_n``.

* Unused bits read 0, and writes to them are ignored.
* ``wstrb`` is honoured byte by byte on RW registers. A BIST request needs
  ``wstrb[0]``.
* These accesses end with SLVERR, no effect and read data 0: an unmapped offset,
  a write to an RO register (PATTERN0 included), a read of BIST_CTRL, and any
  access to a core-domain register while the core domain is in reset.
* Reading a register has no side effect. Counters are not cleared by reads.

BIST
----

A write of 1 to BIST_CTRL bit 0 sets the request, and BIST_STATUS shows busy
from then until the end of the run. Let ``B`` be the core edge at which
``s_axi_bvalid`` of the request rises. ``iss_ready_o`` is low from ``B`` until
the end of the run, and an operation accepted at ``B`` or before it completes
before BIST starts.

BIST starts at the first core edge from ``B`` on that ends a core cycle in which
the issue queue, the in-flight table, the completion stage and the register
path are empty, no load return entry is allocated and the issue link accepts
no word. Once every operation accepted up to ``B`` has completed, that is the
later of ``B`` and ``C + 2``, where ``C`` is the last core edge at which
``cpl_valid_o`` rises for one of them (``B`` alone when there is no such
completion). BIST runs March C- on all 20 macros in parallel, and
``iss_ready_o`` is high again from the core edge 1,284 core cycles after the
start, unless a reset holds it low. The length is fixed.
BIST_FAIL is cleared at the start and loaded at the end with the fail bit of
every macro that showed a mismatch. At the end BIST_STATUS shows done and not
busy.

Lane ports
==========

``vfu_lane`` is clocked by ``core_clk`` only. Its ports are all on its north
edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset from the top's pipeline, two more flops inside
   * - ``lane_id_i``
     - in
     - 2
     - lane number ``j``, tied at the top
   * - ``lane_en_i``
     - in
     - 1
     - root clock gate enable, from a top register (the specification gives
       when it is high)
   * - ``op_valid_i``
     - in
     - 1
     - operation offered
   * - ``op_ready_o``
     - out
     - 1
     - op queue has room (register output)
   * - ``op_word_i``
     - in
     - 47
     - lane operation word (``vfu_pkg::LANE_OP_WIDTH``)
   * - ``lw_valid_i``
     - in
     - 1
     - load word, never refused
   * - ``lw_reg_i``
     - in
     - 5
     - destination register
   * - ``lw_slot_i``
     - in
     - 3
     - slot
   * - ``lw_mask_i``
     - in
     - 2
     - halves written, bit 0 low (bits 31:0), bit 1 high
   * - ``lw_data_i``
     - in
     - 64
     - word, low half element ``8 * slot + 2j``
   * - ``rd_valid_o``
     - out
     - 1
     - S queue head holds both halves (from registers)
   * - ``rd_ready_i``
     - in
     - 1
     - top takes the S queue head
   * - ``rd_data_o``
     - out
     - 64
     - S queue head (register output)
   * - ``xb_valid_i``
     - in
     - 1
     - routed B word offered
   * - ``xb_ready_o``
     - out
     - 1
     - the routed-B input register can take a word, counting the word it
       holds against the B collector's room (register output)
   * - ``xb_data_i``
     - in
     - 64
     - crossbar outputs ``2j`` (low) and ``2j+1`` (high), loaded into the
       routed-B input register at the edge at which it transfers, and into the
       B collector at the next edge
   * - ``lx_valid_o``
     - out
     - 1
     - exception summary of one arithmetic operation (one-cycle pulse)
   * - ``lx_id_o``
     - out
     - 3
     - in-flight id of that operation
   * - ``lx_fault_o``
     - out
     - 1
     - some active element of this lane has an enabled flag (0 when the lane
       holds no active element)
   * - ``lx_elem_o``
     - out
     - 6
     - lowest faulting element of this lane, global index
   * - ``lx_flags_o``
     - out
     - 5
     - OR of the flags of this lane's active elements (0 when it holds none)
   * - ``bist_start_i``
     - in
     - 1
     - one-cycle pulse starts March C- on the four banks, ignored while
       ``bist_busy_o`` is high
   * - ``bist_busy_o``
     - out
     - 1
     - BIST running
   * - ``bist_fail_o``
     - out
     - 4
     - bit ``b`` bank ``b`` failed, cleared by the next start
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - the lane's chains

``op_valid_i`` transfers with ``op_ready_o``, ``rd_valid_o`` with ``rd_ready_i``
and ``xb_valid_i`` with ``xb_ready_o``. The top offers an operation to all the
lanes that take part at one edge, and a lane accepts it at that edge. A load
word may reach the lane input register at the same edge as its operation but
not earlier. ``lx_valid_o`` is high in the cycle after the edge at which the
operation's last slot in this lane leaves the result write queue. Every lane
that receives an arithmetic operation sends exactly one ``lx`` for it, a
routed-B lane without an active element included, and at most one ``lx``
leaves a lane per cycle.

.. list-table:: Lane operation word (``vfu_pkg::lane_op_t``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 46:45
     - kind
     - 0 arithmetic, 1 load, 2 store
   * - 44:43
     - aop
     - 0 VMADD, 1 VADD, 2 VMUL
   * - 42
     - fmt
     - 1 HFP short
   * - 41:40
     - rm
     - binary32 rounding mode, from ROUND at dispatch
   * - 39:35
     - exc_en
     - exception enables, from EXC_ENABLE at dispatch
   * - 34:30
     - vd
     - destination, or the source of a store
   * - 29:25
     - va
     - operand A
   * - 24:20
     - vb
     - operand B
   * - 19:15
     - vc
     - operand C
   * - 14
     - routed_b
     - B comes on ``xb_*``
   * - 13:7
     - vl
     - vector length 1 to 64, already clamped
   * - 6:3
     - nslots
     - slots this lane walks, 1 to 8
   * - 2:0
     - id
     - in-flight table index

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two writes to one bank in one cycle (a result and a load word)
     - The load word is written. The result waits in the result write queue,
       stays visible to the bypass and is written in a later cycle. The pipes
       are held one edge before the four-entry queue could overflow. No result
       is lost.
   * - A result and a load word for the same register
     - Never in flight together. The dispatch rules keep a load the only writer
       of its register.
   * - A read and a write of one row at one edge
     - Never happens. A slot is read from its bank only when its pending bit is
       clear or the slot is the reading operation's own ``vd``, which it reads
       before it writes. The bank wrapper asserts this in simulation.
   * - Beat whose index was already received (duplicate)
     - Dropped and counted. The first copy is used.
   * - Beat index at or above ``ceil(vl / 8)``
     - Dropped and counted.
   * - Beat whose epoch differs from the entry's
     - Dropped and counted.
   * - Beat for an entry that is not allocated
     - Dropped and counted.
   * - Beat for an allocated load that has not dispatched
     - Kept in the buffer and delivered after dispatch.
   * - A beat in the port register and a buffer read on the crossbar in one
       cycle
     - Never happens. ``ld_ready_o`` is low in every cycle that begins with a
       deliverable buffered beat, so no beat is taken at the edge that issues
       the read. The port register would yield and write its beat to the
       buffer.
   * - Beat taken at the edge at which a load with beat 0 buffered dispatches
     - The only case in which a port beat meets a deliverable buffered beat.
       It goes straight if it is next in order for its load, since the read of
       beat 0 crosses a cycle later, and is written to the buffer otherwise.
       ``ld_ready_o`` is low in that cycle.
   * - Buffered beats of several loads deliverable at once
     - Loads that have already sent a beat to the crossbar go first, in turn
       from the entry after the one read last. A load that has sent none
       starts only when none of them has a deliverable beat. One beat crosses
       per cycle.
   * - AXI4-Lite access to a core-domain register during core reset
     - SLVERR, no effect, read data 0.
   * - AW and W in either order
     - Both are taken when offered. The write takes effect once both are held.
   * - AXI4-Lite read and write of one register at once
     - The read returns the old or the new value.
   * - Store beat while ``st_ready_i`` is low
     - The beat stays offered and stable. The register path takes one more
       beat into the spare register and then no further beats, so later
       stores and routed-B operations wait.
   * - A routed-B operation and a store on the register path
     - Served in dispatch order, all beats of one operation before the next.
   * - A VLOAD that names an allocated entry
     - Not allowed for the issue unit. If it happens, the VLOAD waits at the
       head of the issue queue until the entry frees and is allocated then.
       Its beats that come earlier are dropped (other epoch) or taken as beats
       of the older load (same epoch). Its data is then not defined, and it
       completes only if all its beats come after the allocation.
   * - BIST requested while operations are queued or in flight
     - ``iss_ready_o`` falls at the edge at which ``s_axi_bvalid`` rises, and
       BIST starts once every operation accepted up to that edge has completed
       (see AXI4-Lite registers, BIST).
   * - BIST requested while BIST is requested or running
     - OKAY response, no further effect. The running test finishes once.
   * - Configuration write while operations are queued or in flight
     - Each operation uses the value at its dispatch (see Operation word).
   * - Two operations done in one cycle
     - The lower in-flight id completes first, the other in a later cycle.
   * - A load of a register that an in-flight operation writes or reads, or an
       arithmetic operation that writes a register which an in-flight load
       writes or an in-flight store reads
     - It waits at the head of the issue queue until that operation is done
       (the specification's dispatch rules).
   * - An arithmetic operation that writes a register which an in-flight
       arithmetic operation writes or reads
     - The younger waits at the head of the issue queue until the older
       completes (the specification's dispatch rules), so an operation of an
       accumulate chain dispatches only after the one before it completes.
   * - Reserved opcode
     - Takes an in-flight entry, is done at dispatch and completes with no
       effect or flags.
