Formal check of the unit idle signal
====================================

The top starts memory BIST only when ``unit_idle`` is high, and ``unit_idle`` is
``seq_idle && path_empty && !(|entry_allocated)``. The check proves that the
last term is redundant: in every state reachable after a core reset, an idle
sequencer with an empty register path leaves no load return entry allocated.
The top's mutant check cannot catch that term stuck at 0 for this reason.
``formal/unit_idle.sby`` runs the proof and its covers with SymbiYosys, and
``make formal`` runs both and then the self-test, outside CI.

Model
-----

The RTL is read unchanged with ``read_slang``. The four lanes, the four buffer
macro wrappers and the AXI4-Lite slave are cut: their outputs are free inputs
on every solver step, which allows every behaviour of the real blocks and more,
so a proof on the cut design holds on the whole. The sequencer, the load return
buffer, the register path, the store path, the configuration and core
registers, BIST control, the buffer's BIST engine, the reset pipelines and the
clock divider are kept. The crossbar data paths, whose only loads are cut
blocks, fall out of the model.

The core clock toggles on every solver step, so each core cycle is two steps.
The clock gates use the latch model of the cell, and ``axi_clk`` comes from the
divider as built. All top-level inputs are free on every step, including
``core_rst_n`` after the first reset, ``s_axi_aresetn``, ``axi_phase_i``,
``scan_en`` and ``test_mode``. The only assumptions are the clock and
``core_rst_n`` low at the first three core edges.

Helper invariants
-----------------

The property is not inductive by itself. These invariants are proved with it,
all as assertions at every core edge after the first reset:

- The issue queue and the register path queue fill from entry 0, and
  ``iss_ready_q`` is low when the issue queue is full. A spare store beat
  implies a port store beat.
- An allocated entry that is not dispatched has a VLOAD for that entry in the
  issue queue.
- A dispatched load is held in turn by its allocated entry, by the buffer read
  of its last beat, and by the load done register. Every holder names an
  in-flight table entry that is valid, of kind load and not done, and no two
  holders name the same entry.
- A dispatched store is held by its register path entry, then by the spare or
  port register that carries its last beat, under the same two rules with kind
  store.

The last two keep ``load_done_o`` and ``done_o`` of the store path from
marking a live load done, so a load leaves the in-flight table only after its
entry is freed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
   * - ``prove``
     - ``smtbmc yices``, k-induction over 30 steps (15 core cycles)
     - pass, in 3 to 4 minutes
   * - ``cover``
     - ``smtbmc yices``, 60 steps
     - all seven covers reached by step 27, among them a load that completes
       and leaves the unit idle without a reset in between
   * - self-test
     - ``prove`` on a copy whose sequencer leaves the in-flight table out of
       ``idle_o``
     - fails with a counterexample on ``unit_idle_empty`` at step 17

The task stops with a time-out after 40 minutes, and ``make formal`` fails on
any result other than a pass.
