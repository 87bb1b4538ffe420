# Kelso-VFU

Kelso-VFU is the vector floating-point unit of one mainframe core. It executes
multiply-add, add and multiply on 64-element vectors of 32-bit elements in HFP
short or IEEE binary32, and moves vectors between its register file and the L1
data cache. The top level, `kelso_vfu`, holds four copies of the hardened lane
`vfu_lane`, the sequencer, the load return buffer, two 8x8 element crossbars
and an AXI4-Lite slave, with 20 `fakeregfile_64x64` macros in all. It is built
on ASAP7 for 850 MHz (1.176 ns).

![Routed top level, run T17](runs/pictures/kelso_vfu_routed.png)

The design is **not signed off**. Both levels were built again from this
checkout into an empty build folder (`make vfu_lane-handoff`, then `make
kelso_vfu-handoff`, at 9500dfc):

- The lane, run L16, gives SIGNOFF PASS with every figure of the earlier
  run L15, and the same layout.
- The top, run T17, is routed to GDS with its hand-off views but **fails**
  sign-off on `slack` and `clocks`, and the project's flat timing and flat
  clock skew checks fail on it too.

An earlier top run, T14, gave SIGNOFF PASS (setup +0.9 ps, hold +0.1 ps),
with only the flat check open. T14 was placed in run T9 on the views of an
earlier lane run, and only its tree and what follows were rebuilt, so the
checkout does not build it again. Its databases were lost with the machine
that held them. Its figures stand in `runs/fourth_pass.rst` as a record
only.

## Targets and results

Figures name the run in `runs/runs.rst` that made them. Lane run L16 and top
run T17 are the RTL of 196da9f (lane) and ab837b6 (top) on the flow of
9500dfc, built from an empty build folder. Sign-off figures are the sign-off
command's; the others come from the project's scripts on both final
databases.

| Target (specification) | Result | Run |
|---|---|---|
| Timing closed in every mode, SS with OCV, hold at FF | met at the lane, **missed** at the top and flat. Lane: setup +16.4 ps at SS, hold +1.5 ps at FF, every mode (SIGNOFF PASS). Top on the lane's views: setup -14.5 ps at SS in func and capture (8 endpoints, `iss_op_i[37]` into a clock gate's enable), hold -12.1 ps at FF in every mode (6 endpoints, scan inputs of the load buffer's write data registers). Flat across both levels: setup -5.9 ps at SS (11 endpoints, `load_vd[1]` into lane 3), hold -13.4 ps at FF in func and -15.6 ps in capture and shift, and one lane input pin over the slew limit (`make flat-timing-check`) | L16, T17 |
| Core clock insertion at most 595 ps, AXI clock 714 ps, skew 100 ps | core **missed** on skew: 592.1 ps insertion with 137.3 ps of skew, flat over all registers at SS; AXI 483.6 ps, skew 14.7 ps; lane and top register means 6.3 ps apart (`make clock-insertion-check`) | L16, T17 |
| Idle standard-cell power at most 15% of full load | met: 11.3% (4.39 of 38.87 mW), bench activity replayed on both final netlists, SS (`make power-ratios-check`) | L16, T17 |
| Lane-0 scalar workload power at most 40% of full load | met: 22.7% (8.84 of 38.87 mW), same runs | L16, T17 |
| At least 90% of flops behind clock gates | 99.0% (14,632 of 14,780 flops), both final databases (`scripts/cell_targets.sh`) | L16, T17 |
| No SRAM enable active when idle | no macro clock edge while idle in the `idle` bench run | bench `idle` |
| Static IR drop at most 3% at 1.25x full load (0.6% lane, 1.8% top) | met: top 0.61% (VDD) and 0.66% (VSS) fed at the bumps, lane 0.294%; sum 0.94% at full load, 1.17% at 1.25 times on VSS (VDD 1.13%) (`make ir-sum-check`) | L16, T17 |
| SLVT at most 28% of cells | 17.8% (23,917 of 134,377 cells), both final databases, the lane counted four times | L16, T17 |
| Four multiply-adds per cycle for each pipe of a lane | 4.00 per cycle with one pipe (`FIGURE madds_per_cycle`) | bench `workload` |
| A result reaches a dependent operand in at most 8 cycles | **missed**: 9 cycles for the low element with one pipe, 10 for a routed B operand | specification, known misses |
| Load data reaches its bank in at most 6 cycles | 3 cycles in order, 4 buffered (bench figures) | bench `loads`, `conflicts` |
| Lane about 24,000 cells, top about 14,000 of its own | lane 23,397 logic cells; top 17,954 (over the estimate) (sign-off) | L16, T17 |
| Scan chains of at most 400 flops (AXI at most 200) | lane 16 chains of 182 or 183 flops; top 8 of 353 and 2 AXI chains of 133; all 74 chains shift through in simulation of both final netlists | L16, T17 |
| Lane utilization 53% at floorplan; top about 2:1, channels at most 12 um | lane 53.0%, 58.7% routed; top 308.88 x 169.02 um (1.83:1, 52,207 um2), channels of 10 um with no cells | L16, T17 |

## Status

RTL freeze is declared. The top outline is fixed at 308.88 x 169.02 um (die
area 52,207 um2, 1.83:1) with the four lanes in a row and channels of 10
um. A later RTL change needs a reason from a report, a review or a failing
test. No RTL has changed since the freeze.

Closed:
- Specification, interface, integration notes and the review table (`doc/`).
- Full-size RTL of both levels with one multiply-add pipe per lane, sized at
  first synthesis (`runs/sizing.rst`).
- Self-checking testbench of twelve runs; all pass in the sign-off command's
  bench check at both levels, and in its gate-level check on the synthesized
  and final netlists of both levels, memory BIST included.
- Coverage: 99.4% of lines and 99.2% of branches at the top, 99.2% and 98.9%
  at the lane. Mutants: 29 of 30 caught at each level, 19 of 20 and 20 of 20
  in control logic.
- Murphi models of the load-return messages and the sequencer pipeline, with
  the lane's rules as built (`make model`, about 9 minutes, outside CI).
- Constraints for `func`, `shift` and `capture` at both levels.
- The flow from RTL to GDS and hand-off views at both levels (LEF, Liberty
  for SS, TT and FF each from a session of its own, netlist, SPEF, SDC), with
  repeaters on top nets still longer than the wire limit after repair, a
  repair stage on the extracted wires that swaps threshold-voltage flavours
  in place (at the top also a slower flavour for a leaf buffer whose
  registers still miss setup) and, at the top, a fast-corner stage for hold
  between the two clocks. Both levels build from an empty build folder with
  `make` (L16 in 1 h 57 min, T17 in 2 h 20 min).
- The lane: SIGNOFF PASS in run L16, 27 checks (lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions), with
  its figures recorded in `runs/signoff.csv`, all equal to those of L15.
- The top's sign-off on T17, in full with DRC (`--record`): SIGNOFF FAIL
  on `slack` and `clocks` only; the 27 other checks pass (lock, placement,
  size, grid, structure, design, equiv, crossings, parasitics, electrical,
  corners, bench, macros, power, routing, ir, lvs, coverage, exceptions,
  constrained, sdc, gatesim, rtl, mutants, drc, levels, goals). Power is
  68.4 mW, and no pin breaks the slew or capacitance limits of the top's
  own cells. Its figures are recorded in `runs/signoff.csv`.
- Scan shift through all 74 chains and the four-state reset check pass on
  both final netlists of L16 and T17 (`make scan-shift-check`, `make
  reset-x-check` with `DFT_LANE_ODB` and `DFT_TOP_ODB` set to the final
  databases).
- Power ratios, cell targets and the IR sum pass on L16 and T17.
- The project's own checks, each with a self-test that fails on spoiled
  inputs: flat timing (setup, hold, and slew against the libraries'
  limits), flat clock insertion and skew, power ratios from bench activity,
  the IR sum and the cell targets. `make signoff` runs them after the
  sign-off command.

Open (each in `signoff/pending` with its figure):
- Top timing (T17), `slack`: setup -14.5 ps at SS in func and capture on 8
  endpoints, from `iss_op_i[37]` into `inferred_clock_gate_80/ENA`. The
  input path carries seven hold buffers from the global route stage's hold
  repair, which the hold round of the repair on extracted wires swapped to
  RVT (about 200 ps at SS): that round guards only the design's worst setup,
  held at -22.4 ps in the stage by a lane-to-lane path, and not the setup
  through the swapped cell. Hold -12.1 ps at FF in every mode on 6
  endpoints, from `u_store_path.spare_q[196]` into the scan input of
  `u_load_buffer.g_macro[2].u_sram.write_data_i[42]`: a direct scan
  connection across 39 ps of clock skew, which a swap in place cannot mend.
- Top clocks (T17), `clocks`: port-register skew 71.1 ps at SS against 58.8
  ps, 48 of 988 port registers over, the latest
  `u_sequencer.queue_op_q[163]` at 552.9 ps against a mean of 481.7 ps.
- Flat timing (L16 and T17): setup -5.9 ps at SS in func and capture on 11
  endpoints, from `load_vd[1]` into `u_lane3/u_pending.pending_q[6]`; hold
  -13.4 ps at FF in func and -15.6 ps in capture and shift (127 endpoints,
  the worst from `ld_data_i[115]` into the load buffer); one pin over its
  slew limit, `u_lane1/hold2187/A` at 45.0 ps over, on `u_lane1/lw_mask_i[1]`,
  which a NOR2x1 drives over 72 um. The lane's views set no slew limit on
  lane inputs, so the top's repair does not see such edges.
- Flat core clock skew (L16 and T17): 137.3 ps against 100 ps; the top's
  registers span 480.7 to 592.1 ps.
- The known misses in `doc/specification.rst`: chained operand latency with
  one pipe and on the routed-B path, the routed-B rate (3.88 per cycle in the
  bench), the top's size against its estimate.
- Mutant survivors, none seen at the ports: at the top, 16 (a bank read
  enable term that only differs while `test_mode` is high, when the gated
  read clock is already off) and 109 (the load buffer's term in the idle
  flag, which is never the only non-idle term: an allocated entry always has
  its load in the issue queue or the in-flight table; bounded proof of 60
  steps, no full proof); at the lane, 27 (the lane reset pipeline's
  `active_o` stuck at 1, which holds the lane's gates open in operation and
  costs only power).

Weaknesses found and resolved or explained:
- In T14 the global route stage's timing repair took the buffers out of a
  221 um net from the trunk into `u_lane3/op_valid_i`, and the flat check
  read 422.1 ps of slew and -2.9 ps of setup there, which the lane's view
  could not see. The stage now puts repeaters on such nets (9500dfc); in
  T17 the same connection got two and 78.7 ps of slew at the lane pin.
- T14 cannot be built again from the checkout: its placement was made on
  an earlier lane run's views. A build from the checkout gives T17, whose
  placement and tree differ and which the repair settings tuned on T12 do
  not close.
- Detailed routing in a fresh OpenROAD session after a buffer was inserted
  on the routed top started over on the whole design; the router is
  incremental only within the session of an earlier `detailed_route`.
- With flops started unknown, the scalar run's lane-0 pipe drove unknown
  exception flag bits in four-state simulation. Cause: the C operand
  collector head has no reset, and a multiply that does not use C still
  feeds its exponent into the M1 alignment difference. The addend is zero
  for such an operation, so every shift of it gives zero, and a replay with
  random known start values gave no mismatch (seeds 1 and 7). Simulation
  pessimism, no design change.
- The flow's two-corner sessions read hold between `core_clk` and `axi_clk`
  about 190 ps too pessimistic, so those stages leave the paths out. The
  top's stage `eco_clocks` repairs them with the fast corner alone (T13:
  21 endpoints under 10 ps, none under 0 after it).
- The tree builder scales its cluster diameter by the shorter side of a
  net's sink region, which gave the store path's strip of registers leaves
  up to 266 um wide (T9). The top's tree stage splits such leaves again.
- The repair stage read its constraints before the extracted wires until
  1273dbb, so its input budgets counted from another register than
  sign-off's (17.3 ps apart on T9). Stage and sign-off now agree (L15:
  +16.4 ps both).
- Swapping a cell to SLVT and undoing the swap left an OpenROAD session's
  timing wrong (L14: -1,097.7 ps in the session, +16.4 ps in a new one).
  The repair stage now passes such cells over before any swap.
- The repair stage on extracted wires passed its margins in the wrong unit
  until ff4d022, so its margins were close to zero in L9 and T8.
- A repair with new buffers and routing of the changed nets on the routed
  lane did not converge (1,679 violations after a 35-minute first
  iteration of detailed routing); the flow keeps to swaps in place.

## Building

The flow needs the machine's tools: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, and
**`signoff`, the sign-off command, which the project requires and does not
contain**. `make model` needs `rumur` (Debian package).

| Command | Result |
|---|---|
| `make vfu_lane-handoff` | the lane from RTL to GDS and its hand-off views under `build/flow/vfu_lane/`; `make <level>-eco` stops after the repair stage |
| `make kelso_vfu-handoff` | the top on the lane's views, to GDS and its hand-off views |
| `make signoff` | both levels to their hand-off views, the sign-off command on each, and every project check |
| `make bench`, `make mutants` | the sign-off command's bench and mutant checks at both levels |
| `make model` | both Murphi models |
| `make scan-shift-check`, `make reset-x-check` | scan shift and four-state reset simulations, with their self-tests |
| `make flat-timing-check`, `make clock-insertion-check`, `make power-ratios-check`, `make ir-sum-check`, `make cell-targets-check` | the project's checks on the final databases (the power self-test is `make power-ratios-selftest`) |
| `make ci` | the landing checks (see below) |

The test command is `make ci`, which `.ci/run` calls. It runs the bench,
coverage and mutant checks at both levels beside the lane's flow to detailed
placement, the flow check and the floorplan check (each with a self-test on a
spoiled lane), the top's synthesis and `signoff run --early` on both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the macro and the clock gate cell, scan, reset and power-replay benches |
| `tb/` | testbench and reference model |
| `tests/cases/` | directed arithmetic cases |
| `model/` | Murphi models and their run script |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's flow stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `scripts/` | CI, flow and floorplan checks, the project's sign-off checks |
| `doc/` | specification and notes |
| `runs/` | run table, run records, pictures |

The figures above come from lane run L16 and top run T17, recorded in
`runs/fifth_pass.rst`; the bench, coverage and mutant figures from the
sign-off command's runs on the testbench of e058f8e.
