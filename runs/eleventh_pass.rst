Eleventh pass: the chained operand latency measured and judged
===============================================================

This record covers the measurement of the chained operand latency in the
bench, the two goals that now judge it at the top, the sign-off runs of
both levels with that bench on L20's and T29's databases.

Why
---

Until 02b0321 the chained operand latency stood in ``signoff/pending``
under a project key, with 9 and 10 cycles read off the pipeline tables of
the specification. No run measured it and no check judged it, so the row
could neither fail nor pass.

The measurement
---------------

The chaining run now issues a producer and its consumer back to back, each
with one slot in every lane that takes part, and records the cycle of each
completion on ``cpl_*``. Both operations take the same cycles from their
operand registers to completion, so the gap between the two completions is
the number of cycles from the producer's operand registers to the
consumer's, which the specification limits to 8 (7 through the pipe, 1
through the bypass). The run covers lengths of 1, 2 and 8 elements (a lone
low element, a full slot in lane 0, a full slot in every lane), the
chained register as operand A, B, C and as a routed B operand, and both
formats. It prints the worst direct gap as ``FIGURE
chained_operand_latency`` and the worst routed one as ``FIGURE
chained_routed_b_latency``.

The bench log of the top's sign-off run (both formats gave the same
figures)::

    LATENCY fmt=0 vl=1 operand=a producer_completed=3793 consumer_completed=3804 cycles=11
    LATENCY fmt=0 vl=1 operand=routed_b producer_completed=3892 consumer_completed=3905 cycles=13
    LATENCY fmt=0 vl=2 operand=a producer_completed=3928 consumer_completed=3937 cycles=9
    LATENCY fmt=0 vl=2 operand=routed_b producer_completed=4024 consumer_completed=4035 cycles=11
    LATENCY fmt=0 vl=8 operand=c producer_completed=4122 consumer_completed=4131 cycles=9
    LATENCY fmt=0 vl=8 operand=routed_b producer_completed=4154 consumer_completed=4165 cycles=11
    FIGURE chained_operand_latency 11
    FIGURE chained_routed_b_latency 13

.. list-table::
   :header-rows: 1

   * - Producer slot
     - Operand A, B or C (cycles)
     - Routed B (cycles)
   * - one active element (``vl`` 1)
     - 11
     - 13
   * - both elements (``vl`` 2 and 8)
     - 9
     - 11

The full-slot figures are the tables' 9 (the low element waits one cycle
for the high one with one pipe) and 11 (the routed path's two registers,
counted from the low element). The lone element was not in the known
misses: a half-written result word is never bypassed, so the consumer
waits for the bank write, the pending bit and a bank read. Every scalar
chain takes 11 cycles.

As a probe of the method, a copy of the bench whose consumer read another
register instead of the producer's (not committed) gave gaps of 1 cycle
for one element and 2 for a full slot, the pipe's occupancy alone.

The goals
---------

``signoff/kelso_vfu.toml`` holds both figures to at most 8 cycles in two
goals of the sign-off command. The first run failed them, as it must on
this design::

    FAIL  goals        3 of 5 items passed, 0 s
            fail bench_chained_operand_latency: 11 (at most 8)
            fail bench_chained_routed_b_latency: 13 (at most 8)

Both stand in ``signoff/pending`` under the command's keys in place of
the old project row. The goals are in the top's configuration only, where
the sequencer and the crossbar are part of the design; the lane's runs
print the same figures.

Sign-off with the new bench
---------------------------

The databases did not change, so both levels' sign-off runs were made on
L20's and T29's in the main checkout with ``--record`` (``-j 8``, 05:29 to
05:54). The new figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Coverage (lines, branches)
     - Mutant survivors
   * - ``vfu_lane`` (L20's databases)
     - SIGNOFF PASS, 27 passed
     - 99.2%, 98.9%
     - 27
   * - ``kelso_vfu`` (T29's databases)
     - SIGNOFF OPEN, 28 passed, goals open
     - 99.4%, 99.2%
     - 16, 109

Every other check gave the figures of T29 and L20. The bench check passed
every run at both levels, and gatesim passed on both netlists.

What meeting the limit takes
----------------------------

No change to the design was tried. Each cause needs RTL at the lane, and
the routed path at the top as well:

- The low element of a full slot: collector entries with a present bit for
  each half, the low half taken from the result assembly register one cycle
  before the word, and a pipe that issues the low element from a
  half-present head.
- A lone element: a bypass of a half-written word, taken only by a stream
  whose operation needs no element of the other half in that slot.
- The routed B operand: a combinational path from the result register
  through ``rd_*``, the register path's permutation and ``xb_*`` into the B
  collector, with the register path's handshake decided over all four
  lanes in the same cycle. The flat path from lane 3's ``op_ready_o`` into
  lane 1 already holds the least setup slack of the design (+16.3 ps).

Each of these moves both levels' netlists, so the flow has to close both
again.
