# Kelso-VFU

Kelso-VFU is the vector floating-point unit of one mainframe core. It executes
multiply-add, add and multiply on 64-element vectors of 32-bit elements in HFP
short or IEEE binary32, and moves vectors between its register file and the L1
data cache. The top level, `kelso_vfu`, holds four copies of the hardened lane
`vfu_lane`, the sequencer, the load return buffer, two 8x8 element crossbars
and an AXI4-Lite slave, with 20 `fakeregfile_64x64` macros in all. It is built
on ASAP7 for 850 MHz (1.176 ns).

![Routed top level, run T8](runs/pictures/kelso_vfu_routed.png)

The design is **not signed off**. Both levels are routed to GDS with their
hand-off views, and each has had a full sign-off run. The lane (L9) misses
only setup by 2.4 ps and hold by 1.2 ps. The top (T8) misses setup by
13.5 ps and hold by 4.5 ps on its lane views, clock slew at the divider
register, input slew on the nets of one shared tie cell, its share of the
IR drop and six DRC markers at west-edge pins. Flat timing across both
levels misses setup by 79.5 ps on paths from the top into lane 3.

## Targets and results

Figures name the run in `runs/runs.rst` that made them. Lane run L9 is the
lane's RTL of 196da9f on the flow of 3debbee; top run T8 is the top's RTL of
ab837b6, placed and routed on the flow of e85b00a, with its repair stage and
fill on the flow of 3debbee. Sign-off figures are the sign-off command's;
the others come from the project's scripts on both final databases.

| Target (specification) | Result | Run |
|---|---|---|
| Timing closed in every mode, SS with OCV, hold at FF | **missed**. Lane: setup -2.4 ps at SS (5 endpoints, `op_word_i` into the pending table), hold -1.2 ps at FF (one scan input). Top on the lane's views: setup -13.5 ps at SS (31 endpoints, `st_ready_i` into the store data registers), hold -4.5 ps at SS and -0.5 ps at TT (3 scan inputs). Flat across both levels: setup -79.5 ps at SS (302 endpoints, top registers into lane 3), hold +2.1 ps at FF | L9, T8 |
| Core clock insertion at most 595 ps, AXI clock 714 ps, skew 100 ps | met, flat over all registers at SS: core 514.1 ps, skew 72.9 ps; AXI 463.3 ps, skew 17.3 ps; lane and top register means 20.0 ps apart (`make clock-insertion-check`) | L9, T8 |
| Idle standard-cell power at most 15% of full load | met: 11.1% (4.32 of 38.84 mW), bench activity replayed on both final netlists, SS (`make power-ratios-check`) | L9, T8 |
| Lane-0 scalar workload power at most 40% of full load | met: 22.2% (8.64 of 38.84 mW), same runs | L9, T8 |
| At least 90% of flops behind clock gates | 99.0% (14,632 of 14,780 flops), both final databases (`scripts/cell_targets.sh`) | L9, T8 |
| No SRAM enable active when idle | no macro clock edge while idle in the `idle` bench run | bench `idle` |
| Static IR drop at most 3% at 1.25x full load (0.6% lane, 1.8% top) | **missed** on VSS: lane 0.280% + top 2.155% = 2.435% at full load, 3.04% at 1.25 times (VDD 2.171%, 2.71%); the top alone is over its 1.8% share on both rails (1.877% VDD) (`make ir-sum-check`) | L9, T8 |
| SLVT at most 28% of cells | 18.0% (24,198 of 134,731 cells), both final databases, the lane counted four times | L9, T8 |
| Four multiply-adds per cycle for each pipe of a lane | 4.00 per cycle with one pipe (`FIGURE madds_per_cycle`) | bench `workload` |
| A result reaches a dependent operand in at most 8 cycles | **missed**: 9 cycles for the low element with one pipe, 10 for a routed B operand | specification, known misses |
| Load data reaches its bank in at most 6 cycles | 3 cycles in order, 4 buffered (bench figures) | bench `loads`, `conflicts` |
| Lane about 24,000 cells, top about 14,000 of its own | lane 23,397 logic cells; top 17,954 (over the estimate) (sign-off) | L9, T8 |
| Scan chains of at most 400 flops (AXI at most 200) | lane 16 chains of 182 or 183 flops; top 8 of 353 and 2 AXI chains of 133; all 74 chains shift through in simulation of both final netlists | L9, T8 |
| Lane utilization 53% at floorplan; top about 2:1, channels at most 12 um | lane 53.0%, 58.7% routed; top 308.88 x 169.02 um (1.83:1, 52,207 um2), channels of 10 um with no cells | L9, T8 |

## Status

RTL freeze is declared with this pass. The top outline is fixed at 308.88 x
169.02 um (die area 52,207 um2, 1.83:1) with the four lanes in a row and
channels of 10 um. A later RTL change needs a reason from a report, a review
or a failing test.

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
- Lane sign-off run L9: 26 checks pass (lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
  macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks,
  electrical, sdc, constrained, exceptions); its figures are recorded in
  `runs/signoff.csv`.
- Top sign-off run T8 (on the lane's views of L9): 23 checks pass (lock,
  design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, grid, routing, power, lvs, corners,
  parasitics, sdc, constrained, exceptions, goals); its figures are recorded
  in `runs/signoff.csv`. DRC ran apart from the rest and fails (below).
- Scan shift through all 74 chains and the four-state reset check pass on
  both final netlists (`make scan-shift-check`, `make reset-x-check` with
  `DFT_LANE_ODB` and `DFT_TOP_ODB` set to the final databases).
- The project's own checks, each with a self-test that fails on spoiled
  inputs: flat timing, flat clock insertion and skew, power ratios from bench
  activity, the IR sum and the cell targets. `make signoff` runs them after
  the sign-off command.

Open (each in `signoff/pending` with its figure):
- Flat timing: setup -79.5 ps at SS on 302 endpoints, from top registers
  (`load_vd`, `lane_en`) into lane 3's pending table. The top's run on the
  lane's Liberty views reads the same paths about 66 ps better. In the flat
  path the wire into lane 3's input buffer takes 190 ps, and the launching
  top register and the capturing lane register share only the trunk root,
  so 5% OCV acts on about 400 ps of clock path on each side. The top's tree
  or the broadcast of operations to the lanes needs another pass.
- Lane slack (L9): 2.4 ps setup, 1.2 ps hold on one scan input whose path
  holds no faster buffer to swap; the next repair needs a buffer and
  routing.
- Top slack (T8): setup on `st_ready_i` into the store data registers and
  hold at SS and TT on three scan inputs; the flow repairs hold at FF only.
- Top electrical: one tie-high cell drives 270 pins across the die (slew
  7.95 ns at 16 flop inputs), and the scan enable reaches the load buffer's
  clock gates at 0.92 ns. The top's floorplan stage needs one tie cell per
  load.
- Top clocks: slew 118.6 ps at TT on 56 clock pins around the divider
  register, which is tapped from the trunk early by design (limit 60 ps).
- Top DRC (106 of 527 windows, drawn by the sign-off command): six M4.S.2
  markers, 8 nm gaps at the west edge between the ends of three pins (0.24
  um long on M4) and the wires that meet them; the other 47,547 markers lie
  in rules that stock blocks break too. The west pins need a length on the
  wires' grid.
- Top IR drop: 1.877% on VDD and 2.155% on VSS against the top's share of
  1.8%, with the supplies on six M9 pin shapes a rail; the sum with the lane
  misses 3% on VSS by 0.04 points at 1.25 times full load. The top's supply
  points need to follow the bumps' 50 um pitch.
- The top's `levels` check fails while the lane's own run fails.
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
  sign-off, where they pass.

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

The figures above come from lane run L9 and top run T8 as routed and
repaired on the flow of 3debbee, recorded in `runs/second_pass.rst`; the
bench, coverage and mutant figures from the sign-off command's runs on the
testbench of e058f8e.
