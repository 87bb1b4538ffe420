# Kelso-VFU

Kelso-VFU is the vector floating-point unit of one mainframe core. It executes
multiply-add, add and multiply on 64-element vectors of 32-bit elements in HFP
short or IEEE binary32, and moves vectors between its register file and the L1
data cache. The top level, `kelso_vfu`, holds four copies of the hardened lane
`vfu_lane`, the sequencer, the load return buffer, two 8x8 element crossbars
and an AXI4-Lite slave, with 20 `fakeregfile_64x64` macros in all. It is built
on ASAP7 for 850 MHz (1.176 ns).

![Routed top level, run T36](runs/pictures/kelso_vfu_routed.png)

## Release 1.0

**Release 1.0 is not signed off.** It goes out from the best routed
databases, lane run L26 and top run T36 (`runs/thirteenth_pass.rst`), built
by one `make signoff` of 5ee3def in a clone whose build folder started
empty. The top's last repair stage could not route on T36's database, so
that run was restarted there at 0696f3a and finished from the stage before
it (`FILL_SOURCE_kelso_vfu=5_5_eco_clocks`), and its sign-off steps ran with
`SIGNOFF_RECORD=--record` at 8e87b7b, which adds documents and the hand-off
and power scripts only. The tag `v1.0` is the commit that adds these
records. The lane gives SIGNOFF PASS. The top gives SIGNOFF FAIL on five
items, all in `signoff/pending`:

- A routed B operand reaches its consumer in 13 cycles against 8, and a
  consumer one element longer than its producer in 11. The pending bits
  cover whole slots, and the routed word passes the S queue register and
  the lanes' routed-B input register. A change for both is specified
  (`doc/specification.rst`, reviewed in `doc/design_review.rst`) but not
  built; with one pipe the routed case can reach 9, not 8.
- The accumulate goals have no figure, since the chaining run of this
  commit does not measure them. The later chaining run measures 18 cycles
  against 8 and an interval of 32 against 16 on the same RTL, because the
  dispatch rules hold an accumulating VMADD until its producer completes.
- Clock slew at TT is 64.9 ps against 60 at 6 of 3,092 top register clock
  pins. The last repair stage enlarges that leaf buffer, and it was left
  out of T36.

Every project check passes on L26 and T36: flat timing, flat clock
insertion and skew, power ratios, the IR sum, cell targets, scan shift
through all 74 chains and the four-state reset check. The hand-off views
(`make handoff`), `doc/power.rst` and the measured blocks of
`doc/integration.rst` come from this build.

### Since release 1.0

The main branch adds, after `v1.0`, work that no flow run has used yet:

- The specification of the operand latency change (pending bits per half,
  arithmetic after arithmetic ordered by the lanes, a chained routed B
  operand through the register path in one cycle), the sequencer model
  with the new rules (`make model`), and its review (`doc/design_review.rst`,
  rows L1 to L4, three fixed in the text). The RTL is not written.
- The chaining run holds every chained latency to 8 cycles and the
  accumulate interval to 16 / MADD_PIPES, and measures the accumulate
  cases. On the current RTL it fails on four bounds (routed B 13, longer
  consumer 11, accumulate 18, interval 32), so the bench's chaining run
  stands in `signoff/pending` at both levels until the change is built.
  Coverage and mutants cannot run while that run fails, so on main they
  stand pending too; both passed on release 1.0 (L26, T36). It
  also holds the model's counterexamples and the review's cases, which pass.
- The top's tree stage balances its registers again after the lanes' delay
  (fc0e5e6).

## Targets and results

Figures come from L26 and T36 unless named otherwise. Sign-off figures are
the sign-off command's; the others come from the project's scripts on both
final databases.

| Target (specification) | Result | Run |
|---|---|---|
| Timing closed in every mode, SS with OCV, hold at FF | met. Lane: setup +19.2 ps, hold +1.6 ps (SIGNOFF PASS). Top: setup +22.1 ps, hold +2.9 ps in every mode. Flat across both: setup +8.9 ps, hold +1.6 ps (`make flat-timing-check`) | L26, T36 |
| Core clock insertion at most 595 ps, AXI clock 714 ps, skew 100 ps | core 548.8 ps with 69.6 ps of skew, AXI 491.6 ps with 18.4 ps, flat over all registers at SS; means 23.0 ps apart (`make clock-insertion-check`). Clock slew at the top **missed** at TT (64.9 ps against 60, 6 pins) | L26, T36 |
| Idle standard-cell power at most 15% of full load | met: 13.4% (5.102 of 38.147 mW), bench activity replayed on both final netlists at SS | L26, T36 |
| Lane-0 scalar workload power at most 40% of full load | met: 24.9% (9.515 of 38.147 mW) | L26, T36 |
| At least 90% of flops behind clock gates | 99.0% (14,716 of 14,864 flops) | L26, T36 |
| No SRAM enable active when idle | no macro clock edge while idle in the `idle` bench run | bench `idle` |
| Static IR drop at most 3% at 1.25x full load | met: sum 1.15% on VDD and 1.19% on VSS at 1.25 times (lane 0.29% and 0.28%, top 0.63% and 0.67% at full load) (`make ir-sum-check`) | L26, T36 |
| SLVT at most 28% of cells | 24.3% (31,620 of 130,039 cells, the lane counted four times) | L26, T36 |
| Eight multiply-adds per cycle (four per pipe) | 4.00 per cycle with the one pipe built (`madd_rate_vs_plan` passes) | bench `workload` |
| A result reaches a dependent operand in at most 8 cycles | direct A, B and C operands 8; **missed**: routed B 13, a consumer one element longer 11, accumulate 18 and its interval 32 against 16 (the last two from the later chaining run) | bench `chaining`, T36 |
| Load data reaches its bank in at most 6 cycles | worst 3 cycles in order and 4 buffered over the runs that print them (goals pass) | bench, T36 |
| Outline fixed at RTL freeze | lane 62.64 x 123.93 um (7,763 um2), top 308.88 x 169.02 um (52,207 um2, 1.83:1); goals pass | L26, T36 |
| Lane 53% at floorplan, channels at most 12 um | the RTL fills 51.8% of the fixed lane core at floorplan; channels of 10 um | L26, T36 |
| Lane about 24,000 cells, top about 18,000 of its own | lane 22,254 logic cells; top 19,832 synthesized cells with buffers and ties (sign-off's `synth_cells`) | L26, T36 |
| Scan chains of at most 400 flops (AXI at most 200) | lane 16 chains of 183 or 184 flops; top 8 of 353 and 2 AXI chains of 133; all 74 shift through in simulation of both final netlists | L26, T36 |

## Status

RTL freeze is declared, and the outlines of freeze are fixed figures in
the floorplans. Three RTL changes have been made since the freeze, each for
a report, a review or a failing test: 143839f (an issue queue push in the
first cycle of an AXI4-Lite reset), dde91f4 (the store path's select), and
62ad2d1 with 0b200b1 (the lane's bypass of a low half alone). The next one,
for the operand latencies, is specified and reviewed, with bench cases for
the model's counterexamples and the review's findings, but not written.

Closed:
- Specification, interface, integration and power notes, and the review
  tables (`doc/`).
- Full-size RTL of both levels with one multiply-add pipe per lane.
- Self-checking testbench of twelve runs, passing at both levels on RTL and
  on the synthesized and final netlists, memory BIST included, in L26 and
  T36. Coverage and mutants pass at both levels (survivors below).
- Murphi models of the load-return messages and the sequencer pipeline,
  the latter also with the specified rules (`make model`, outside CI).
- A formal proof on the RTL of the unit idle flag's redundant term
  (`make formal`, outside CI).
- Constraints for `func`, `shift` and `capture` at both levels.
- The flow from RTL to GDS and hand-off views at both levels, with fixed
  outlines, the top's trunk with a leaf buffer above each lane pin, and the
  top's and lanes' registers balanced to one target at the tree stage.
- The lane: SIGNOFF PASS in L26.
- Flat setup and flat core clock skew, open after L25 and T33 (-22.4 ps,
  110.7 ps), now pass (+8.9 ps, 69.6 ps).
- `make handoff` collects both levels' GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF, sign-off SDC for each mode, scan chain lists and a
  manifest under `build/handoff/`.

Open:
- The latency goals and the top's clock slew, as listed above.
- The top's last repair stage left 392 routing violations on T36's
  database, with a partial and with a full re-route, next to clock buffers,
  clock gates and scan flops that it did not change. The cause is not
  found (`runs/thirteenth_pass.rst`).
- The second balance of the top's registers after the lanes' delay
  (fc0e5e6, on main) has not been in a run.
- Hold at FF is met by 1.6 ps at the lane and flat, and 2.9 ps at the top,
  so there is little margin.
- The top's Liberty view has no arcs on the `s_axi_*` pins, since
  `write_timing_model` leaves out the internally generated `axi_clk`
  (`doc/integration.rst`).
- Macro power is counted twice at sign-off (the view's own energy and the
  1.0 mW figure), so sign-off power and IR drop are overstated
  (`doc/power.rst`).
- Other known misses in `doc/specification.rst`: the routed-B rate (3.88
  per cycle) and the two-pipe workload (not built).
- Mutant survivors, none seen at the ports: at the top, 15 (a bank read
  enable term that only differs while `test_mode` is high) and 111 (the load
  buffer's term in the idle flag, which `make formal` proves redundant); at
  the lane, 27 (the reset pipeline's `active_o` stuck at 1, which only
  costs power). A bench check on the gates' edges caught 27 but had to watch
  cells inside the design, which the sign-off command's design check
  refuses, so it was not kept.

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
| `make signoff` | both levels to their hand-off views, the sign-off command on each, and every project check (`SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv`) |
| `make handoff` | the hand-off set of both levels from one build, with scan chain lists and a manifest, under `build/handoff/` |
| `make doc-figures` | the power notes and the integration notes' measured blocks from a `make signoff` build |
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

The figures above come from lane run L26 and top run T36
(`runs/thirteenth_pass.rst`), made by one `make signoff` of 5ee3def in a
clone whose build folder started empty, restarted in the top's last repair
stage at 0696f3a and finished at 8e87b7b as told in the release section,
with sign-off run with `--record` in that run.
