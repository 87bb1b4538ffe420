# Kelso-VFU

Kelso-VFU is the vector floating-point unit of one mainframe core. It executes
multiply-add, add and multiply on 64-element vectors of 32-bit elements in HFP
short or IEEE binary32, and moves vectors between its register file and the L1
data cache. The top level, `kelso_vfu`, holds four copies of the hardened lane
`vfu_lane`, the sequencer, the load return buffer, two 8x8 element crossbars
and an AXI4-Lite slave, with 20 `fakeregfile_64x64` macros in all. It is built
on ASAP7 for 850 MHz (1.176 ns).

![Routed top level, run T13 (T14 differs only in one clock buffer's flavour)](runs/pictures/kelso_vfu_routed.png)

The design is **not signed off**. Both levels are routed to GDS with their
hand-off views, and each gives SIGNOFF PASS in a full sign-off run: the
lane in run L15 and the top in run T14. The project's flat timing check
across both levels still fails: it meets hold (+0.1 ps) and misses setup by
2.9 ps on a path from the sequencer into lane 3, which the top's sign-off on
the lane's timing views reads as met.

## Targets and results

Figures name the run in `runs/runs.rst` that made them. Lane run L15 is the
lane's RTL of 196da9f, routed in L9 and repaired on its extracted wires on
the flow of 1273dbb. Top run T14 is the top's RTL of ab837b6, placed in T9
on the flow of 3435893, with its tree and routing on the flow of 000eef8 and
its repair on extracted wires on that of 1d38b25. Sign-off figures are the sign-off command's; the others come from
the project's scripts on both final databases.

| Target (specification) | Result | Run |
|---|---|---|
| Timing closed in every mode, SS with OCV, hold at FF | met at each level, **missed** flat. Lane: setup +16.4 ps at SS, hold +1.5 ps at FF, every mode (SIGNOFF PASS). Top on the lane's views: setup +0.9 ps at SS, hold +0.1 ps at FF, every mode (SIGNOFF PASS). Flat across both levels: setup -2.9 ps at SS (6 endpoints, `head_vl[2]` into lane 3), hold +0.1 ps at FF (`make flat-timing-check`) | L15, T14 |
| Core clock insertion at most 595 ps, AXI clock 714 ps, skew 100 ps | met: flat over all registers at SS, core 522.6 ps with a skew of 70.6 ps; AXI 509.7 ps, skew 14.3 ps; lane and top register means 22.5 ps apart (`make clock-insertion-check`) | L15, T14 |
| Idle standard-cell power at most 15% of full load | met: 11.7% (4.65 of 39.64 mW), bench activity replayed on both final netlists of T13, SS (`make power-ratios-check`; not run again on T14, which differs in one clock buffer's flavour) | L15, T13 |
| Lane-0 scalar workload power at most 40% of full load | met: 22.6% (8.97 of 39.64 mW), same runs | L15, T13 |
| At least 90% of flops behind clock gates | 99.0% (14,632 of 14,780 flops), both final databases (`scripts/cell_targets.sh`) | L15, T14 |
| No SRAM enable active when idle | no macro clock edge while idle in the `idle` bench run | bench `idle` |
| Static IR drop at most 3% at 1.25x full load (0.6% lane, 1.8% top) | met: top 0.64% (VDD) and 0.68% (VSS) fed at the bumps, lane 0.294%; sum 0.96% at full load, 1.20% at 1.25 times on VSS (VDD 1.17%) (`make ir-sum-check`) | L15, T14 |
| SLVT at most 28% of cells | 19.9% (27,004 of 135,857 cells), both final databases, the lane counted four times | L15, T14 |
| Four multiply-adds per cycle for each pipe of a lane | 4.00 per cycle with one pipe (`FIGURE madds_per_cycle`) | bench `workload` |
| A result reaches a dependent operand in at most 8 cycles | **missed**: 9 cycles for the low element with one pipe, 10 for a routed B operand | specification, known misses |
| Load data reaches its bank in at most 6 cycles | 3 cycles in order, 4 buffered (bench figures) | bench `loads`, `conflicts` |
| Lane about 24,000 cells, top about 14,000 of its own | lane 23,397 logic cells; top 17,954 (over the estimate) (sign-off) | L15, T14 |
| Scan chains of at most 400 flops (AXI at most 200) | lane 16 chains of 182 or 183 flops; top 8 of 353 and 2 AXI chains of 133; all 74 chains shift through in simulation of both final netlists | L15, T14 |
| Lane utilization 53% at floorplan; top about 2:1, channels at most 12 um | lane 53.0%, 58.7% routed; top 308.88 x 169.02 um (1.83:1, 52,207 um2), channels of 10 um with no cells | L15, T14 |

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
  a repair stage on the extracted wires that swaps threshold-voltage flavours
  in place (at the top also a slower flavour for a leaf buffer whose
  registers still miss setup) and, at the top, a fast-corner stage for hold
  between the two clocks.
- The lane: SIGNOFF PASS in run L15, 27 checks (lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions), with
  its figures recorded in `runs/signoff.csv`.
- The top: SIGNOFF PASS in run T14 (on the lane's views of L15), in full
  with DRC, 29 checks (lock, placement, size, grid, design, structure,
  equiv, crossings, bench, parasitics, corners, macros, gatesim, coverage,
  routing, exceptions, constrained, power, sdc, rtl, lvs, ir, mutants, drc,
  levels, goals, slack, clocks, electrical). Clock slew is 56.5 ps at TT
  (limit 60), port-register skew 31.5 ps (limit 58.8), and no pin
  breaks the slew or capacitance limits. Its figures are recorded in
  `runs/signoff.csv`; its logs are in `build/signoff/kelso_vfu-t14`.
- Flat clock insertion and skew (T13 and T14 alike): core 522.6 ps with
  70.6 ps of skew, AXI 509.7 ps with 14.3 ps.
- Top IR drop with the bumps as the specification places them (VDD and VSS
  on 50 um grids offset by 25 um, nine feed points under each 16 um pad):
  0.64% and 0.68% against the top's share of 1.8%.
- Scan shift through all 74 chains and the four-state reset check pass on
  both final netlists (`make scan-shift-check`, `make reset-x-check` with
  `DFT_LANE_ODB` and `DFT_TOP_ODB` set to the final databases).
- The project's own checks, each with a self-test that fails on spoiled
  inputs: flat timing, flat clock insertion and skew, power ratios from bench
  activity, the IR sum and the cell targets. `make signoff` runs them after
  the sign-off command.

Open (each in `signoff/pending` with its figure):
- Flat timing (L15 and T14): setup -2.9 ps at SS in func and capture on 6
  endpoints, from `head_vl[2]` into `u_lane3/u_pending.pending_q[65]`.
  The top's views of the lane read this path better than the flat design,
  and implementation's 100 ps of extra uncertainty on the lane pins did
  not cover it. This check keeps the design from being signed off.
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

The figures above come from lane run L15 and top runs T13 and T14, recorded in
`runs/fourth_pass.rst`; the bench, coverage and mutant figures from the
sign-off command's runs on the testbench of e058f8e.
