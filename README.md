# Kelso-VFU

Kelso-VFU is the vector floating-point unit of one mainframe core. It executes
multiply-add, add and multiply on 64-element vectors of 32-bit elements in HFP
short or IEEE binary32, and moves vectors between its register file and the L1
data cache. The top level, `kelso_vfu`, holds four copies of the hardened lane
`vfu_lane`, the sequencer, the load return buffer, two 8x8 element crossbars
and an AXI4-Lite slave, with 20 `fakeregfile_64x64` macros in all. It is built
on ASAP7 for 850 MHz (1.176 ns).

![Routed top level, run T37](runs/pictures/kelso_vfu_routed.png)

## Sign-off state

**The design is not signed off.** The current build is lane run L27 and top
run T37 (`runs/fourteenth_pass.rst`), laid out from 175d0c9's RTL in a
clone whose build folder started empty, with each stage run by the flow
scripts of d5e4cc6, and signed off by `make signoff SIGNOFF_RECORD=--record`
at d5e4cc6. The lane's detailed routing was run twice side by side for ten
minutes by a second make in the same folder (see the run record). No clean
rebuild at d5e4cc6 has been run.

The lane gives SIGNOFF PASS (27 checks). The top gives SIGNOFF OPEN: 27
checks pass, timing, DRC, LVS, IR, mutants and coverage among them, and the
goals check stands open on five latency goals, all in `signoff/pending`:

- A routed B operand reaches its consumer in 13 cycles against 8, and a
  consumer one element longer than its producer in 11. The pending bits
  cover whole slots, and the routed word passes the S queue register and
  the lanes' routed-B input register. A change for both is specified
  (`doc/specification.rst`, "Operand latency change (specified, not
  built)") but not built; with one pipe the routed case can reach 9, not 8.
- An accumulating VMADD reaches its operand in 18 cycles against 8, and an
  accumulate chain dispatches every 32 cycles against 16, because the
  dispatch rules hold an arithmetic operation while an in-flight one
  writes or reads its `vd`.
- Load data reaches its bank in up to 26 cycles against 6 when several
  dispatched loads have all their beats buffered (the loads run at
  c422732; 24 in the sign-off run of T37, whose loads run had no case in
  which the turn serves an earlier-dispatched load last), because the
  buffer serves a load under way before it starts another. Beats in order
  take 3 cycles.

The bist run's check of BIST's start and length from the port edges
(6f61579) and the loads run's check of the buffer's drain order (c422732)
came after that sign-off run; `make ci` at c422732 runs both at both
levels and passes (ci: 10 passed).

Every project check passes on L27 and T37: flat timing, flat clock
insertion and skew, power ratios, the IR sum, cell targets, scan shift
through all 74 chains and the four-state reset check.

Release 1.0 (tag `v1.0`, d300ceb) went out from runs L26 and T36 and is
not signed off either. This build supersedes it and holds the BIST repair
(175d0c9). No earlier ECO script or metal patch exists outside the flow.
The top's slew stage with a routed patch (`flow/scripts/eco_slew.tcl`) is
no longer part of the build; it runs at d5e4cc6 when
`FILL_SOURCE_kelso_vfu=5_6_eco_slew` is given to make, and its patch cannot
be routed clean (see the run record).

## Targets and results

Figures come from L27 and T37 unless named otherwise. Sign-off figures are
the sign-off command's; the others come from the project's scripts on both
final databases.

| Target (specification) | Result | Run |
|---|---|---|
| Timing closed in every mode, SS with OCV, hold at FF | met. Lane: setup +19.2 ps, hold +1.6 ps (SIGNOFF PASS). Top: setup +0.8 ps, hold +4.0 ps in every mode. Flat across both: setup +15.0 ps, hold +1.6 ps (`make flat-timing-check`) | L27, T37 |
| Core clock insertion at most 595 ps, AXI clock 714 ps, skew 100 ps | met: core 567.1 ps with 91.9 ps of skew, AXI 481.3 ps with 17.6 ps, flat over all registers at SS; means 28.5 ps apart (`make clock-insertion-check`). Clock slew passes at every corner | L27, T37 |
| Idle standard-cell power at most 15% of full load | met: 13.5% (5.130 of 38.114 mW), bench activity replayed on both final netlists at SS | L27, T37 |
| Lane-0 scalar workload power at most 40% of full load | met: 25.0% (9.547 of 38.114 mW) | L27, T37 |
| At least 90% of flops behind clock gates | 99.0% (14,716 of 14,864 flops) | L27, T37 |
| No SRAM enable active when idle | no macro clock edge while idle in the `idle` bench run | bench `idle` |
| Static IR drop at most 3% at 1.25x full load | met: sum 1.14% on VDD and 1.19% on VSS at 1.25 times (lane 0.29% and 0.28%, top 0.62% and 0.67% at full load) (`make ir-sum-check`) | L27, T37 |
| SLVT at most 28% of cells | 24.5% (31,955 of 130,610 cells, the lane counted four times) | L27, T37 |
| Eight multiply-adds per cycle (four per pipe) | 4.00 per cycle with the one pipe built (`madd_rate_vs_plan` passes) | bench `workload` |
| A result reaches a dependent operand in at most 8 cycles | direct A, B and C operands 8; **missed**: routed B 13, a consumer one element longer 11, accumulate 18 and its interval 32 against 16 | bench `chaining`, T37 |
| Load data reaches its bank in at most 6 cycles | **missed**: 26 cycles for beat 0 of the second of four loads whose beats are all buffered, which the turn in entry order serves last (24 in T37's sign-off run, which had no such case); beats in order 3 | bench `loads` at c422732 |
| Outline fixed at RTL freeze | lane 62.64 x 123.93 um (7,763 um2), top 308.88 x 169.02 um (52,207 um2, 1.83:1); goals pass | L27, T37 |
| Lane 53% at floorplan, channels at most 12 um | the RTL fills 51.8% of the fixed lane core at floorplan; channels of 10 um | L27, T37 |
| Lane about 24,000 cells, top about 18,000 of its own | lane 22,254 logic cells; top 19,856 synthesized cells with buffers and ties (sign-off's `synth_cells`) | L27, T37 |
| Scan chains of at most 400 flops (AXI at most 200) | lane 16 chains of 183 or 184 flops; top 8 of 353 and 2 AXI chains of 133; all 74 shift through in simulation of both final netlists | L27, T37 |

## Status

RTL freeze is declared, and the outlines of freeze are fixed figures in
the floorplans. Four RTL changes have been made since the freeze, each for
a report, a review or a failing test: 143839f (an issue queue push in the
first cycle of an AXI4-Lite reset), dde91f4 (the store path's select),
62ad2d1 with 0b200b1 (the lane's bypass of a low half alone) and 175d0c9
(BIST started with a word accepted at the edge at which it left its wait).
The operand latency change is specified and reviewed, with bench cases for
the model's counterexamples and the review's findings, but not written.

Closed:
- Specification, interface, integration and power notes, and the review
  tables (`doc/`).
- Full-size RTL of both levels with one multiply-add pipe per lane.
- Self-checking testbench of twelve runs, passing at both levels on RTL and
  on the synthesized and final netlists, memory BIST included, in L27 and
  T37. The chaining run checks function only and the goals judge the
  latencies. Coverage and mutants pass at both levels (survivors below).
- Murphi models of the load-return messages and the sequencer pipeline,
  the latter also with the specified rules (`make model`, outside CI).
- A formal proof on the RTL of the unit idle flag's redundant term
  (`make formal`, outside CI).
- Constraints for `func`, `shift` and `capture` at both levels.
- The flow from RTL to GDS and hand-off views at both levels, with fixed
  outlines, the top's trunk with a leaf buffer above each lane pin, and the
  top's and lanes' registers balanced to one target at the tree stage.
- The lane: SIGNOFF PASS in L27. The top: every sign-off check but the
  goals passes in T37, the top's clock slew at TT included.
- `make handoff` collects both levels' GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF, sign-off SDC for each mode, scan chain lists and a
  manifest under `build/handoff/`; it was run on L27 and T37 at d5e4cc6
  (26 files). `doc/power.rst` and the measured blocks of
  `doc/integration.rst` come from the same build (`make doc-figures`).

Open:
- The five latency goals, as listed above.
- A new OpenROAD session's detailed routing reads about 390 metal spacing
  violations (M1 and M2) into the top's routed database with no change at
  all (T37: 389), where the routing stage ended at 0 and sign-off's routing
  and DRC checks pass. The cause is not found, so the top cannot take a
  repair that needs new cells, and its last stage swaps cells in place only
  (`runs/fourteenth_pass.rst`).
- Setup at the top is met by 0.8 ps, on the enable check of a clock gate
  from `st_ready_i`, after that gate's swap to SLVT. Hold at FF is met by
  1.6 ps at the lane and flat and 4.0 ps at the top, and flat core clock
  skew is 91.9 ps against 100, so there is little margin.
- The top's Liberty view has no arcs on the `s_axi_*` pins, since
  `write_timing_model` leaves out the internally generated `axi_clk`
  (`doc/integration.rst`).
- Macro power is counted twice at sign-off (the view's own energy and the
  1.0 mW figure), so sign-off power and IR drop are overstated
  (`doc/power.rst`).
- Other known misses in `doc/specification.rst`: the routed-B rate with
  loads streaming (the conflicts run: 3.88 multiply-adds per cycle with one
  pipe, 97% of the direct 4; 6.40 with two pipes in a scratch copy, 80% of
  the direct 8) and the two-pipe configuration (not built).
- Mutant survivors, none seen at the ports: at the top, 15 (a bank read
  enable term that only differs while `test_mode` is high) and 111 (the load
  buffer's term in the idle flag, which `make formal` proves redundant); at
  the lane, 27 (the reset pipeline's `active_o` stuck at 1, which only
  costs power). A bench check on the gates' edges caught 27 but had to watch
  cells inside the design, which the sign-off command's design check
  refuses, so it was not kept.

Weaknesses found and resolved or explained:
- `unit_idle`, on which BIST leaves its wait, was made of registered state
  only, and `iss_ready_o` is still high in the core cycle after the edge
  that takes a BIST request. A word accepted at the edge at which
  `s_axi_bvalid` rises therefore ran during BIST on its data. Fixed in
  175d0c9; the bist run's cases at that edge fail without it.
- The chaining run failed its own checks on the latency bounds that the
  goals judge, so coverage and mutants could not run and a wrong chained
  result would have landed unseen. It now checks function only, and a bank
  read count per chained pair catches the three lane mutants that only
  slowed a chained consumer.
- The loads run never checked the buffer's drain order. The bench picked
  consecutive entries for the loads that drain together, where the turn in
  entry order and a fixed priority agree, so a buffer whose last-read
  register never loaded passed every run. The run now checks the order in
  which those loads' beats 0 reach the banks against the turn, with two
  more trials whose entries wrap round (c422732); on an RTL copy with that
  register's load removed it fails. The new trials also give the worst
  buffered load beat, 26 cycles.
- The load latency figure was taken for beats returned in order only and
  with an allowance for other loads' beats. Every beat is now measured from
  its start cycle without it, and the miss is listed.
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

The figures above come from lane run L27 and top run T37
(`runs/fourteenth_pass.rst`), laid out from 175d0c9's RTL in a clone whose
build folder started empty, with the stage scripts of d5e4cc6, and signed
off by `make signoff` at d5e4cc6 with `--record`.
