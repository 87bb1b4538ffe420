===============================
Kelso-VFU integration notes
===============================

Kelso-VFU sits in the core between the issue unit, the L1 data cache and the
core's AXI4-Lite configuration bus. One copy serves one core. It has one clock
input, ``core_clk``, and makes its AXI4-Lite clock itself from a phase input.
These notes list what the core around it must provide and respect. The port
list and the register map are in the interface notes.

Clock and phase
===============

``core_clk`` comes from the core's clock grid at the middle of the north edge.
``axi_clk`` is ``core_clk`` divided by two inside the unit. Its phase comes from
``axi_phase_i``, which the core's clock controller must drive high in the core
cycle that begins two core edges before each rising edge of the AXI4-Lite
master's clock. The signal is launched at core edge ``N-1`` for an ``axi_clk``
edge at ``N+1``. It is therefore a square wave at half the core rate, two core
cycles ahead of the master's clock. The unit samples it in a port register and a
divider register, so ``axi_clk`` rises at edge ``N+1``, in phase with the master.

The testbench drives its AXI4-Lite master from its own divided clock, made
independently of the unit, and checks at every rising edge of that clock that
``axi_clk`` rises at the same edge.

Neither reset stops ``axi_clk``. It runs as long as ``axi_phase_i`` toggles.

The issue unit and the cache must be balanced to the unit's clock insertion
limits for both clocks, which the specification gives under Clocking.

Port budgets
============

Budgets count from the mean clock arrival at the port registers, at every corner,
in ``func`` and ``capture``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Clock
     - Left inside the unit
   * - ``iss_*``, ``cpl_*``, ``exc_*``, ``core_rst_n``, ``axi_phase_i``
     - 470 ps
     - 530 ps
     - ``core_clk``
     - 671 ps in, 611 ps out
   * - ``ld_*``, ``st_*`` (with ``ld_ready_o`` and ``st_ready_i``)
     - 640 ps
     - 590 ps
     - ``core_clk``
     - 501 ps in, 551 ps out
   * - ``s_axi_*``
     - 940 ps
     - 940 ps
     - ``axi_clk``
     - 1,377 ps each way
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in ``shift``
     - 3 ns
     - 3 ns
     - shift clock
     - 30% of the 10 ns period each way

The last column is the period (1,176 ps or 2,352 ps) less the budget and 35 ps
of setup uncertainty. Minimum delays are 0 on every port. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The load and store data cross the
core from the cache, which is why the cache side takes the largest share of the
cycle.

Load tags and epochs
====================

Every VLOAD names a load return entry (0 to 7) and an epoch bit in its operation
word, and the cache returns each beat with that pair on ``ld_tag_i``. Beats may
come in any order. The entry is allocated when the issue link accepts the VLOAD.

The issue unit owns the entries and must keep these rules:

* It flips an entry's epoch at every reuse.
* It does not reuse an entry until its load has completed (``cpl_valid_o`` with
  the load's tag).
* For a load cancelled by ``core_rst_n``, it does not reuse the entry until the
  cache has returned or discarded all of that load's beats. A beat counts as
  returned only once ``ld_valid_i`` and ``ld_ready_o`` have taken it, so a beat
  held on the port through the reset is still outstanding. The load-return
  model finds a stale beat entering a later load without this rule.
* It never issues a VLOAD naming an entry that is still allocated.

The unit drops and counts every beat that does not fit (entry not allocated,
wrong epoch, index out of range, duplicate), so a late duplicate of a completed
load never reaches the next load in its entry. One epoch bit separates a load
from the one before it only. After two reuses a stale beat of a cancelled load
would carry the current epoch again, which is why the third rule is the issue
unit's. ``DROPPED_BEATS`` shows whether the cache sent beats that the unit could
not use.

The cache must return exactly the beats ``0`` to ``ceil(vl / 8) - 1`` of every
load that is not cancelled, or the load never completes.

Stores
======

A store leaves as ``ceil(vl / 8)`` beats in index order, each with the store's
tag, its index, an element mask and ``st_last_o`` on the last beat. Beats of
different stores never interleave. The cache may hold ``st_ready_i`` low for any
time. Meanwhile the beat stays offered and stable.

The cache commits a vector when its last beat transfers, and not before. If
``core_rst_n`` comes in the middle of a store, the unit withdraws the offered
beat and never sends the rest, so the cache holds an uncommitted vector that it
must discard. A store completes on ``cpl_valid_o`` after its last beat has
transferred.

Resets
======

``core_rst_n`` and ``s_axi_aresetn`` are synchronous and active low, and either
may be applied alone at any time. One cycle low on its own clock is enough. The
unit pipelines each reset internally, and the ready outputs stay low until the
pipeline has drained (the interface notes give the cycles).

* ``core_rst_n`` cancels every operation that has been accepted and not yet
  completed. Their completions never come. The vector registers keep their
  contents, and a register that was being written holds a mix of old and new
  data. The AXI4-Lite configuration is kept.
* ``s_axi_aresetn`` resets the AXI4-Lite slave and the configuration (rounding
  mode RNE, no exception enables, identity patterns). Operations in flight finish
  with the configuration they took at dispatch. Queued operations do not
  dispatch while the reset is in its pipeline and take the reset values after
  it. Software must write the configuration again before it issues operations
  that need other values.

During a core reset the AXI4-Lite slave answers accesses to core-domain registers
with SLVERR. Loads and stores cancelled by a core reset follow the rules above.

BIST
====

BIST runs March C- on all 20 SRAM macros (four banks in each lane and the four
load return buffer macros) in parallel. Software runs it as follows:

#. Write 1 to bit 0 of BIST_CTRL. ``iss_ready_o`` is low from the edge at
   which ``s_axi_bvalid`` rises.
#. The unit finishes every queued and in-flight operation, reports their
   completions and then starts. A load whose beats never come keeps BIST from
   starting, since its return entry stays allocated.
#. Poll BIST_STATUS until bit 0 (busy) is clear and bit 1 (done) is set. A run
   takes about 1,285 core cycles from its start.
#. Read BIST_FAIL. A set bit names a failing macro. BIST_FAIL reads 0 while
   the run is in progress.

BIST overwrites the vector registers, so software reloads them afterwards.
``iss_ready_o`` then rises again.

Scan
====

The modes, the chains and their bits on ``scan_in`` and ``scan_out`` are listed
in the specification under Modes and scan. Bits 0 to 63 are the lanes' chains,
passed through the top unchanged. ``scan_en`` and ``test_mode`` are
static within a mode. In every mode the tester or the clock controller keeps
``axi_phase_i`` toggling, high in every other cycle, since ``axi_clk`` exists
only while it does.

In ``shift`` the AXI chains (bits 72 and 73) move on ``axi_clk``, one bit every
two shift cycles. The tester holds their ``scan_in`` bits for two shift cycles
per bit and reads their ``scan_out`` bits on the same rhythm, aligned to the
rising ``axi_clk`` edge that comes two shift cycles after each high
``axi_phase_i``. The SRAM macros are off in ``shift`` and ``capture`` and are
tested by BIST.

Hardened lane views
===================

The lanes are hardened once and placed four times. The top is built from the
lane's signed-off views:

* LEF abstract with every signal pin on the north edge, power pins on M6 and
  routing blockage on M1 to M6. The top crosses a lane only on M7.
* Liberty timing model from the signed-off lane, at the sign-off corners.
  It sets no slew limit on the lane's pins, so the level that places the
  lane must hold every net into a lane pin to the kit's 320 ps itself. The
  top does this with a limit on the whole design in its implementation
  constraints. Each arc carries the longest delay that the lane shows at
  that corner, since the model writer keeps no shortest one. At the fast
  corner a lane output therefore arrives up to about 6% of its lane path
  earlier than the view says, so hold into a top register reads optimistic
  on the views. The top's implementation constraints take 10% in place of
  5% off the lane arcs for hold, and the flat timing check, which times the
  lanes' own netlists, is the reference for hold across the boundary.
* Gate-level netlist with the lane's 16 stitched scan chains.
* GDS, merged into the top's.

Each level's IR drop is signed off against its own share of the limit. The
hand-off to the chip holds the top's GDS,
LEF, Liberty, netlist, SPEF and constraints (SDC), with the lane views inside.
