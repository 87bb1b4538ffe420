# Kelso-VFU

Kelso-VFU is the vector floating-point unit of one mainframe core. It executes
multiply-add, add and multiply on 64-element vectors of 32-bit elements in HFP
short or IEEE binary32, and moves vectors between its register file and the L1
data cache. The top level, `kelso_vfu`, holds four copies of the hardened lane
`vfu_lane`, the sequencer, the load return buffer, two 8x8 element crossbars
and an AXI4-Lite slave, with 20 `fakeregfile_64x64` macros in all. It is built
on ASAP7 for 850 MHz (1.176 ns).

![Routed top level, run T33](runs/pictures/kelso_vfu_routed.png)

The design is not signed off. Since 62ad2d1 the lane bypasses the low half
of a result alone, and a result reaches a dependent A, B or C operand in 8
cycles, within the specification's limit (11 before). One `make signoff`
of 0b200b1 from a clean checkout with an empty build folder (runs L25 and
T33, `runs/twelfth_pass.rst`) and sign-off runs with the bench of a5add6f
on the same databases give:

- The lane, run L25: SIGNOFF PASS (27 checks passed), setup +5.6 ps at SS
  and hold +1.5 ps at FF.
- The top, run T33 on L25's views: SIGNOFF OPEN, 28 checks passed, setup
  +14.1 ps at SS and hold +2.8 ps at FF in every mode. The one open item is
  the goal on a routed B operand, which still takes 13 cycles against 8.
- Flat over both levels, setup misses by 22.4 ps at SS (37 endpoints) and
  the core clock skew is 110.7 ps against 100, because the top's registers
  sit about 30 ps after the lanes'. Flat hold (+1.5 ps at FF), insertion,
  power ratios, IR drop, cell targets, scan shift through all 74 chains
  and the four-state reset check pass.

The last databases on which every project check passed are L20 and T29, on
the lane RTL before 62ad2d1 (`runs/tenth_pass.rst`).

## Targets and results

Figures name the run in `runs/runs.rst` that made them. L25 is the lane
and T33 the top, both on the RTL of 0b200b1, built by one `make signoff` in
a clone whose build folder started empty, T33 on L25's views. Sign-off
figures are the sign-off command's, with the bench of a5add6f; the others
come from the project's scripts on both final databases.

| Target (specification) | Result | Run |
|---|---|---|
| Timing closed in every mode, SS with OCV, hold at FF | Lane L25: met, setup +5.6 ps at SS, hold +1.5 ps at FF, every mode (SIGNOFF PASS). Top T33: met, setup +14.1 ps at SS, hold +2.8 ps at FF, every mode (the slack check passes; the verdict is SIGNOFF OPEN on the routed-B goal). Flat across L25 and T33: **missed**, setup -22.4 ps at SS in func and capture (37 endpoints, `load_vd[3]` into lane 3's pending registers), hold +1.5 ps at FF (`make flat-timing-check`) | L25, T33 |
| Core clock insertion at most 595 ps, AXI clock 714 ps, skew 100 ps | core 537.7 ps with **110.7 ps of skew (missed)**, AXI 480.3 ps with 18.4 ps, flat over all registers at SS; means 3.4 ps apart (`make clock-insertion-check`). Port register skew passes at sign-off | L25, T33 |
| Idle standard-cell power at most 15% of full load | met: 13.4% (5.102 of 38.170 mW), bench activity replayed on both final netlists, SS (`make power-ratios-check`) | L25, T33 |
| Lane-0 scalar workload power at most 40% of full load | met: 25.0% (9.555 of 38.170 mW), same runs | L25, T33 |
| At least 90% of flops behind clock gates | 99.0% (14,716 of 14,864 flops), both final databases (`scripts/cell_targets.sh`) | L25, T33 |
| No SRAM enable active when idle | no macro clock edge while idle in the `idle` bench run | bench `idle` |
| Static IR drop at most 3% at 1.25x full load (0.6% lane, 1.8% top) | met: top 0.68% (VDD) and 0.65% (VSS) fed at the bumps, lane 0.28%; sum 0.96% at full load, 1.20% at 1.25 times on VDD (VSS 1.17%) (`make ir-sum-check`) | L25, T33 |
| SLVT at most 28% of cells | 24.4% (31,905 of 130,572 cells), both final databases, the lane counted four times | L25, T33 |
| Four multiply-adds per cycle for each pipe of a lane | 4.00 per cycle with one pipe (`FIGURE madds_per_cycle`) | bench `workload` |
| A result reaches a dependent operand in at most 8 cycles | met for operands A, B and C: 8 cycles for a full slot and for a lone element (`FIGURE chained_operand_latency`, goal passes); **missed** through the crossbar: 13 cycles (11 from a full slot, `chained_routed_b_latency`, goal open). A consumer one element longer than its producer takes 11 (`chained_longer_consumer_latency`) | bench `chaining`, a5add6f, T33 |
| Load data reaches its bank in at most 6 cycles | 3 cycles in order, 4 buffered (bench figures) | bench `loads`, `conflicts` |
| Lane about 24,000 cells, top about 14,000 of its own | lane 22,254 logic cells; top 17,901 (over the estimate) (sign-off) | L25, T33 |
| Scan chains of at most 400 flops (AXI at most 200) | lane 16 chains of 183 or 184 flops; top 8 of 353 and 2 AXI chains of 133; all 74 chains shift through in simulation of both final netlists | L25, T33 |
| Lane utilization 53% at floorplan; top about 2:1, channels at most 12 um | lane 53.0% at L17, 58% routed at L25; top 305.42 x 167.94 um (1.82:1, 51,293 um2), channels of 10 um | L25, T33 |

## Status

RTL freeze is declared. The top outline was fixed at 308.88 x 169.02 um
(die area 52,207 um2, 1.83:1) with the four lanes in a row and channels of
10 um. The floorplan derives it from the lane's outline, which it sizes from
the lane's synthesized cells, so the lane change below moved it to 305.42 x
167.94 um (51,293 um2, 1.82:1) in T33. The floorplan does not hold the
outline fixed, which is open. A later RTL change needs a reason from a report, a review or a failing
test. One RTL change has been made since the freeze (143839f): the issue
queue took an operation in the first core cycle of an AXI4-Lite reset,
while `iss_ready_o` was already low. A cover trace of the formal check
below found it; the resets run now has trials that fail without the fix
(ee8d63c, `runs/seventh_pass.rst`). A second one (dde91f4) has the store
path choose its port register's source by `spare_valid_q` alone, where
`st_ready_i` had also reached every data bit's select: T24's sign-off
report missed setup by 8.8 ps on that select net. The behaviour at the
ports is unchanged, and the bench, coverage and mutants gave the same
results on it (`runs/ninth_pass.rst`). The third (62ad2d1, with 0b200b1
from the review of it) is the lane's bypass of a low half alone, for the
chained operand latency that the top's sign-off goals failed
(`runs/twelfth_pass.rst`, `doc/design_review.rst`).

Closed:
- Specification, interface, integration notes and the review table (`doc/`).
- Full-size RTL of both levels with one multiply-add pipe per lane, sized at
  first synthesis (`runs/sizing.rst`).
- Self-checking testbench of twelve runs; all pass in the sign-off command's
  bench check at both levels, and in its gate-level check on the synthesized
  and final netlists of both levels, memory BIST included.
- Coverage: 99.4% of lines and 99.2% of branches at the top, 99.3% and 99.0%
  at the lane. Mutants: 29 of 30 caught at each level, 19 of 20 and 20 of 20
  in control logic (sign-off runs on T33 and L25, bench of a5add6f).
- Murphi models of the load-return messages and the sequencer pipeline, with
  the lane's rules as built (`make model`, about 9 minutes, outside CI).
- A formal proof on the RTL that an idle sequencer and register path leave no
  load return entry allocated, so the buffer term of the top's unit idle
  signal, the mutant the top's check leaves, is redundant (`make formal`,
  about 5 minutes, outside CI; `doc/formal.rst`).
- Constraints for `func`, `shift` and `capture` at both levels.
- The flow from RTL to GDS and hand-off views at both levels (LEF, Liberty
  for SS, TT and FF each from a session of its own, netlist, SPEF, and
  sign-off's SDC for each mode with resolved port budgets), with
  repeaters on top nets still longer than the wire limit after repair,
  buffers on direct scan links across skewed clock branches, a repair stage
  on the extracted wires that swaps threshold-voltage flavours in place (at
  the top also slower flavours for the leaf buffers of registers near a
  setup miss, and faster ones where clock slew nears its limit) and, at the
  top, a fast-corner stage for hold between the two clocks. Both levels
  build from an empty build folder with `make` (L16 in 1 h 57 min, T18 in
  1 h 55 min).
- The lane: SIGNOFF PASS in run L25 (RTL of 0b200b1), 27 checks passed,
  in the main checkout with the bench of a5add6f; L20 gave SIGNOFF PASS on
  the lane RTL before 62ad2d1.
- The top: every check of the sign-off command but the routed-B goal
  passes in run T33 (SIGNOFF OPEN, 28 passed). Its figures and the lane's
  are recorded in `runs/signoff.csv`.
- The direct chained operand latency: 8 cycles against 8, its goal passes.
- The project's checks (flat timing, flat clock insertion and skew, power
  ratios, cell targets, IR sum, scan shift through every chain and the
  four-state reset check) each have a self-test that fails on spoiled
  inputs, and `make signoff` runs them after the sign-off command.
- One `make signoff` from a clean checkout of 0b200b1 with an empty build
  folder (runs L25 and T33, 2 h 43 min): both levels to GDS and views, the
  sign-off command on both and every project check; its sign-off steps
  failed four times, on the record check (the figures were recorded after
  it), the top's levels check with it, flat timing and flat skew
  (`runs/twelfth_pass.rst`).
- One `make signoff` from a clean checkout with an empty build folder
  (runs L20 and T29, started at 018774d, moved on to bc42406 before the
  top's last repair stage, which is all that differs): both levels to GDS
  and views, the sign-off command on both and every project check, with
  `sign-off steps failed: 0`, in 2 h 54 min (`runs/tenth_pass.rst`).
  A second one from a clean checkout of aafeebe (runs L21 and T31, 2 h 43
  min) gave the same netlists, DEFs and verdicts.
- A last repair stage at the top on the extracted wires that adds buffers
  (over-slew data nets split, slow clock leaves enlarged, cells behind the
  worst path of an endpoint swapped, and since bc42406 a repeater halfway
  on wires over 20 ps on the worst paths) and routes only the changed nets
  again (runs T28 to T30). The repeaters took the flat path from
  `lane_en[3]` into lane 3 from -3.3 ps to +21.9 ps.

Open:
- A routed B operand reaches its consumer in 13 cycles against 8 (11 from a
  full slot, where the S queue register and the lanes' routed-B input
  register add a cycle each, and 13 from a lone element, whose low half
  alone the S stream does not take). The goal stands open in
  `signoff/pending`, so the top is not signed off. Meeting it needs the
  register path made combinational across both levels
  (`doc/specification.rst`, known misses); no attempt has been made.
- Flat setup misses by 22.4 ps and flat core clock skew is 110.7 ps against
  100 in L25 and T33, both from the top's registers sitting about 30 ps
  after the lanes' mean. Both stand in `signoff/pending`. Run T34 delayed
  the lanes' trunk branches in the tree stage instead (one buffer levels
  both at 480 ps) and came to +8.7 ps under the flow's constraints before
  its last routing patch, where it stopped: the last repair stage's
  handler for a pin without an access point (DRT-1231) cannot read the
  pin from the caught message. Neither change is committed
  (`runs/twelfth_pass.rst`).
- A consumer one element longer than its producer waits 10 or 11 cycles for
  the old high half of the producer's last slot, since pending bits cover
  whole slots (`doc/design_review.rst`, H2).
- The top outline follows the lane's synthesized size instead of staying
  fixed from RTL freeze (now 305.42 x 167.94 um).
- Hold at FF is met by 1.5 ps at the lane and flat, and 2.8 ps at the top
  (L25, T33), so there is little margin.
- The other known misses in `doc/specification.rst`: the routed-B rate
  (3.88 per cycle in the bench), the top's size against its estimate, and
  the workload rate with two pipes (7.97 against 8, not built).
- Mutant survivors, none seen at the ports: at the top, 15 (a bank read enable
  term that only differs while `test_mode` is high, when the gated read
  clock is already off) and 111 (the load buffer's term in the idle flag,
  which is never the only non-idle term: an allocated entry always has its
  load in the issue queue or the in-flight table, which `make formal` proves
  by k-induction on the RTL, so no test can catch it); at the lane, 27 (the
  lane reset pipeline's `active_o` stuck at 1, which holds the lane's gates
  open in operation and costs only power). A bench check that counted the
  output edges of all 58 clock gates while idle caught 27 (768 edges in the
  `axi` run, lane 30 of 30) and saw no gate edge while idle in any of the
  twelve unmutated runs, but it has to watch the gate cells from inside the
  design, which the sign-off command's design check refuses
  (`bench/inside`), so it was not kept.

Weaknesses found and resolved or explained:
- The issue queue pushed on `iss_valid_i` and its ready register, while
  `iss_ready_o` also falls in the first core cycle of an AXI4-Lite reset,
  so an operation offered in that cycle was taken twice. No bench run
  offered one there. Fixed in 143839f; the resets run's AXI reset trials
  fail without it (ee8d63c).
- The tree builder's clock net repair put a repeater between the port and
  the top's tree root in T20, one more stage ahead of every top register
  (26 ps), and the store data registers came up to 64 ps after the top's
  mean at the tree stage. The tree stage takes such repeaters out and sends
  late branches to SLVT (e0b244c). In T21 the same registers still sat up
  to 120 ps after the mean at global route, on branch nets that spread
  eight leaves over 150 um; the stage now builds those branches again as a
  binary tree (71851ff), judged through global route only.
- The top's tree stage trimmed only delay chains that start below a tree
  buffer, while the tree builder nests chains below branching delay
  buffers. In T17 whole gates of the sequencer sat up to 85 ps after the
  top's mean, which failed port-register skew (71.1 ps against 58.8) and
  flat skew (137.3 ps). The trim now takes nested chains at the top
  (3e0da2d); T19 reads 34.8 ps and 64.0 ps.
- The kit's Liberty gives its slew limit on input pins only and the lane's
  views give none, so no repair at the top judged nets into the lanes (T17:
  364 ps at `u_lane1/lw_mask_i[1]`). The top's implementation constraints
  set the kit's 320 ps on every pin (3e0da2d).
- The hold round of the repair on extracted wires guarded only the design's
  worst setup, and in T17 it made seven buffers of one input path RVT
  (-14.5 ps at sign-off). It now also guards the setup through each
  swapped cell (3e0da2d).
- Direct scan links across clock branches lost up to 33 ps of hold between
  global route and extraction (T17: -12.1 ps at sign-off), where a swap in
  place has nothing to slow. The global route stage now buffers such links
  with under 35 ps of hold (3e0da2d; 177 buffers on 94 links in T18).
- Up to 4043733 the SDC among each level's hand-off views was the one the
  flow writes from its own constraints, with their implementation-only
  settings (at the top, 100 ps more setup uncertainty on the lane clock
  pins; at both levels, `scan_en` and `test_mode` left free). The views now
  hold sign-off's constraints for `func`, `shift` and `capture`, read on the
  final database and written with each port budget resolved to its
  reference register (`views/<level>.<mode>.sdc`).
- The flat timer read the top's input path from `st_ready_i` 3.9 ps worse
  than the repair stage, and sign-off read clock slew at TT, which the flow
  does not load (T18: -1.5 ps flat, 61.5 ps against 60). The repair stage
  now slows the leaf buffers of registers under 10 ps of setup and speeds
  those with clock pins over 65 ps at SS (7ab8151).
- In T14 the global route stage's timing repair took the buffers out of a
  221 um net from the trunk into `u_lane3/op_valid_i`, and the flat check
  read 422.1 ps of slew and -2.9 ps of setup there, which the lane's view
  could not see. The stage now puts repeaters on such nets (9500dfc); in
  T17 the same connection got two and 78.7 ps of slew at the lane pin.
- T14, which gave SIGNOFF PASS in an earlier pass, cannot be built again
  from the checkout: its placement was made on an earlier lane run's views.
  Its figures stand in `runs/fourth_pass.rst` as a record only.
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
contain**. `make model` needs `rumur` (Debian package), and `make formal`
SymbiYosys with Yices.

| Command | Result |
|---|---|
| `make vfu_lane-handoff` | the lane from RTL to GDS and its hand-off views under `build/flow/vfu_lane/`; `make <level>-eco` stops after the repair stage |
| `make kelso_vfu-handoff` | the top on the lane's views, to GDS and its hand-off views |
| `make signoff` | both levels to their hand-off views, the sign-off command on each, and every project check |
| `make bench`, `make mutants` | the sign-off command's bench and mutant checks at both levels |
| `make model` | both Murphi models |
| `make formal` | the unit idle proof and its covers, with a self-test on a spoiled sequencer |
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
| `formal/` | formal checks on the RTL |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's flow stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `scripts/` | CI, flow and floorplan checks, the project's sign-off checks |
| `doc/` | specification and notes |
| `runs/` | run table, run records, pictures |

The figures above come from lane run L25 and top run T33
(`runs/twelfth_pass.rst`), made by one `make signoff` of 0b200b1 in a clone
whose build folder started empty, with the lane's utilization at floorplan
from L17 where the table says so; the sign-off, bench, coverage and mutant
figures come from the sign-off command's runs with `--record` on the same
databases in the main checkout, on the testbench of a5add6f.
