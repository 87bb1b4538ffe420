# Kelso-VFU

Kelso-VFU is the vector floating-point unit of one mainframe core. It executes
multiply-add, add and multiply on 64-element vectors of 32-bit elements in HFP
short or IEEE binary32, and moves vectors between its register file and the L1
data cache. The top level, `kelso_vfu`, holds four copies of the hardened lane
`vfu_lane`, the sequencer, the load return buffer, two 8x8 element crossbars
and an AXI4-Lite slave, with 20 `fakeregfile_64x64` macros in all. It is built
on ASAP7 for 850 MHz (1.176 ns).

![Routed top level, run T9](runs/pictures/kelso_vfu_routed.png)

The design is **not signed off**. Both levels are routed to GDS with their
hand-off views, and each has had a full sign-off run. The lane (L12) gives
SIGNOFF PASS. The top (T9) misses setup by 9.4 ps on an issue-link input
into a clock gate's enable, hold by 0.9 ps on one path from the core clock
into the AXI4-Lite clock, and clock slew and port skew on one store-path
clock leaf that the tree builder spread over 256 um. Its tie-cell slew,
divider clock slew, IR share and DRC misses of T8 are closed.
Flat timing across both levels meets setup (+3.3 ps) and misses hold by
0.9 ps on the same path as the top.

## Targets and results

Figures name the run in `runs/runs.rst` that made them. Lane run L12 is the
lane's RTL of 196da9f, routed in L9 and repaired on its extracted wires on
the flow of 32a3050. Top run T9 is the top's RTL of ab837b6 on the flow of
3435893 from floorplan to routing and of 00dea69 for its repair on
extracted wires. Sign-off figures are the sign-off command's; the others
come from the project's scripts on both final databases.

| Target (specification) | Result | Run |
|---|---|---|
| Timing closed in every mode, SS with OCV, hold at FF | **missed** at the top. Lane: setup +3.7 ps at SS, hold +1.2 ps at FF, every mode (SIGNOFF PASS). Top on the lane's views: setup -9.4 ps at SS (6 endpoints, `iss_op_i[0]` into a clock gate's enable), hold -0.9 ps at FF (`core_read_data[24]` into `s_axi_rdata[24]`). Flat across both levels: setup +3.3 ps at SS, hold -0.9 ps at FF on the same path (`make flat-timing-check`) | L12, T9 |
| Core clock insertion at most 595 ps, AXI clock 714 ps, skew 100 ps | insertion met, core skew **missed**: flat over all registers at SS, core 581.8 ps with a skew of 128.1 ps (the store path's spare registers at 581.8 ps); AXI 504.4 ps, skew 15.4 ps; lane and top register means 23.6 ps apart (`make clock-insertion-check`) | L12, T9 |
| Idle standard-cell power at most 15% of full load | met: 11.7% (4.63 of 39.65 mW), bench activity replayed on both final netlists, SS (`make power-ratios-check`) | L12, T9 |
| Lane-0 scalar workload power at most 40% of full load | met: 22.6% (8.96 of 39.65 mW), same runs | L12, T9 |
| At least 90% of flops behind clock gates | 99.0% (14,632 of 14,780 flops), both final databases (`scripts/cell_targets.sh`) | L12, T9 |
| No SRAM enable active when idle | no macro clock edge while idle in the `idle` bench run | bench `idle` |
| Static IR drop at most 3% at 1.25x full load (0.6% lane, 1.8% top) | met: top 0.66% (VDD) and 0.68% (VSS) fed at the bumps, lane 0.294%; sum 0.96% at full load, 1.20% at 1.25 times on VSS (VDD 1.19%) (`make ir-sum-check`) | L12, T9 |
| SLVT at most 28% of cells | 19.6% (26,765 of 136,517 cells), both final databases, the lane counted four times | L12, T9 |
| Four multiply-adds per cycle for each pipe of a lane | 4.00 per cycle with one pipe (`FIGURE madds_per_cycle`) | bench `workload` |
| A result reaches a dependent operand in at most 8 cycles | **missed**: 9 cycles for the low element with one pipe, 10 for a routed B operand | specification, known misses |
| Load data reaches its bank in at most 6 cycles | 3 cycles in order, 4 buffered (bench figures) | bench `loads`, `conflicts` |
| Lane about 24,000 cells, top about 14,000 of its own | lane 23,397 logic cells; top 17,954 (over the estimate) (sign-off) | L12, T9 |
| Scan chains of at most 400 flops (AXI at most 200) | lane 16 chains of 182 or 183 flops; top 8 of 353 and 2 AXI chains of 133; all 74 chains shift through in simulation of both final netlists | L12, T9 |
| Lane utilization 53% at floorplan; top about 2:1, channels at most 12 um | lane 53.0%, 58.7% routed; top 308.88 x 169.02 um (1.83:1, 52,207 um2), channels of 10 um with no cells | L12, T9 |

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
  in place.
- The lane: SIGNOFF PASS in run L12, 27 checks (lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions), with
  its figures recorded in `runs/signoff.csv`.
- Top sign-off run T9 (on the lane's views of L12): 23 checks pass (lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
  macros, grid, routing, power, lvs, corners, parasitics, sdc, constrained,
  exceptions, goals). Its ir, drc and levels checks failed only on their
  pending rows, which nothing failed under and which are now removed; its
  figures are recorded in `runs/signoff.csv`. Against T8, the tie cells, the
  divider's clock slew, the IR share and the DRC markers at the west pins are closed (no
  marker in the 106 of 527 windows that the command drew).
- Top IR drop with the bumps as the specification places them (VDD and VSS
  on 50 um grids offset by 25 um, nine feed points under each 16 um pad):
  0.66% and 0.68% against the top's share of 1.8%.
- Scan shift through all 74 chains and the four-state reset check pass on
  both final netlists (`make scan-shift-check`, `make reset-x-check` with
  `DFT_LANE_ODB` and `DFT_TOP_ODB` set to the final databases).
- The project's own checks, each with a self-test that fails on spoiled
  inputs: flat timing, flat clock insertion and skew, power ratios from bench
  activity, the IR sum and the cell targets. `make signoff` runs them after
  the sign-off command.

Open (each in `signoff/pending` with its figure):
- Top slack (T9): setup -9.4 ps at SS on 6 endpoints from `iss_op_i[0]`
  into the enable of `inferred_clock_gate_86`. The repair stage left five
  RVT gates on that path, so it did not read the path within its margin of
  20 ps; hold -0.9 ps at
  FF from `core_read_data[24]` into `s_axi_rdata[24]`, a path between the
  two clocks that implementation leaves to sign-off (see below). Flat
  timing shows the same hold miss.
- Top clocks and electrical (T9): the tree builder put 20 of the store
  path's spare registers on one leaf (`clkbuf_leaf_13__18458_`) across 256
  um of the north strip. Their clock slew is 324 ps at TT (limit 60) and
  340 ps at SS (limit 320), and the leaf's late arrival (581.8 ps) gives
  the core clock 128.1 ps of flat skew and 63.8 ps of port-register skew at
  `st_tag_o[6]` (limit 58.8). Cutting wide leaves after the tree (trial
  T10) upset hold repair and was not kept; the top's tree needs another
  pass.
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
- The flow's two-corner session reads hold between `core_clk` and `axi_clk`
  about 190 ps too pessimistic, so implementation leaves those paths to
  sign-off. In T9 one of them misses by 0.9 ps.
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

The figures above come from lane run L12 and top run T9, recorded in
`runs/third_pass.rst`; the bench, coverage and mutant figures from the
sign-off command's runs on the testbench of e058f8e.
