SHELL := /bin/bash
LEVELS := vfu_lane kelso_vfu
SIGNOFF_THREADS ?= 8

.PHONY: all ci bench mutants model
all: vfu_lane-place kelso_vfu-place

# CONTENT DATES
# A fresh checkout gives every file a new date. Files whose content is
# unchanged since the last build get their old dates back first, so that a
# stage is redone only when the content of its inputs changes.
ifeq ($(MAKELEVEL),0)
  $(shell scripts/content_dates.sh)
endif

include flow/flow.mk

# FUNCTION
bench:
	signoff run signoff/kelso_vfu.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-kelso_vfu
	signoff run signoff/vfu_lane.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-vfu_lane

mutants:
	signoff run signoff/kelso_vfu.toml --only mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants-kelso_vfu
	signoff run signoff/vfu_lane.toml --only mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants-vfu_lane

# MODELS
# Murphi models run outside CI.
model:
	bash model/run.sh

# FORMAL
# The unit idle proof runs outside CI, with a self-test on a spoiled sequencer.
# Each task stops at 40 minutes. The outer limit is there because sby, when it
# runs one process at a time, can keep waiting after a task's time-out.
.PHONY: formal
formal:
	timeout 5400 sby -f --sequential --prefix build/formal/unit_idle formal/unit_idle.sby prove cover
	scripts/unit_idle_selftest.sh

# CI
ci:
	bash scripts/ci.sh

# FLOW CHECKS
# A placed level is held to its constraints, macros and supplies, and to the
# floorplan and scan targets.
define flow_checks
.PHONY: $(1)-flow-check $(1)-floorplan-check
$(1)-flow-check:
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/flow_check.tcl RUN_LOG_NAME_STEM=flow_check \
	  CHECK_ODB=$(FLOW_BUILD)/$(1)/3_4_detail_place.odb CHECK_SDC=$(CURDIR)/constraints/$(1).func.sdc

$(1)-floorplan-check:
	CHECK_LEVEL=$(1) CHECK_FLOORPLAN_ODB=$(FLOW_BUILD)/$(1)/2_1_floorplan.odb \
	  CHECK_PLACED_ODB=$(FLOW_BUILD)/$(1)/3_4_detail_place.odb CHECK_CHAINS=$(FLOW_BUILD)/$(1)/scan_chains.txt \
	  CHECK_CONFIG=flow/$(1)/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call flow_checks,$(level))))

# GATE-LEVEL SIMULATION
# Scan shift through every chain and the four-state reset check, each with a
# self-test on a spoiled copy of the netlists.
.PHONY: scan-shift-check reset-x-check
scan-shift-check:
	scripts/scan_shift_check.sh
	scripts/scan_shift_check_selftest.sh

reset-x-check:
	scripts/reset_x_check.sh netlist
	scripts/reset_x_check_selftest.sh

# FLAT CHECKS
# Timing and clock insertion of the top linked flat with its four lanes, and
# the sum of both levels' static IR drop, each with a self-test on spoiled
# inputs.
.PHONY: flat-timing-check clock-insertion-check ir-sum-check
flat-timing-check:
	scripts/flat_timing.sh
	scripts/flat_timing_selftest.sh

clock-insertion-check:
	scripts/clock_insertion.sh
	scripts/clock_insertion_selftest.sh

ir-sum-check:
	scripts/ir_sum.py
	scripts/ir_sum_selftest.sh

# POWER RATIOS
# Idle and lane-0 scalar standard-cell power against full load, from bench
# activity on the routed netlists at SS. The self-test reuses the activity of
# the last check.
.PHONY: power-ratios-check power-ratios-selftest
power-ratios-check:
	scripts/power_ratios.sh

power-ratios-selftest:
	scripts/power_ratios_selftest.sh

# CELL TARGETS
# Share of flops behind clock gates and share of SLVT cells over the whole
# design, from both levels' final databases, with a self-test.
.PHONY: cell-targets-check
cell-targets-check:
	scripts/cell_targets.sh
	scripts/cell_targets_selftest.sh

# SIGN-OFF
# Every level to GDS and its hand-off views, the sign-off command on each,
# then the project's own checks on the final databases. A failing step does
# not stop the rest, and the target fails if any step failed.
FINAL_ODBS = DFT_LANE_ODB=build/flow/vfu_lane/6_final.odb DFT_TOP_ODB=build/flow/kelso_vfu/6_final.odb
SIGNOFF_STEPS = \
  "signoff run signoff/vfu_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)" \
  "signoff run signoff/kelso_vfu.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)" \
  "scripts/flat_timing.sh" \
  "scripts/clock_insertion.sh" \
  "scripts/power_ratios.sh" \
  "scripts/ir_sum.py" \
  "scripts/cell_targets.sh" \
  "$(FINAL_ODBS) DFT_WORK=build/dft/scan_shift_final scripts/scan_shift_check.sh" \
  "$(FINAL_ODBS) DFT_WORK=build/dft/reset_x_final scripts/reset_x_check.sh netlist"

# SIGNOFF_RECORD=--record writes the sign-off figures to runs/signoff.csv.
.PHONY: signoff
signoff: vfu_lane-handoff kelso_vfu-handoff
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; bash -c "$$step" || { echo "== FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; echo "sign-off steps failed: $$failed"; [ $$failed -eq 0 ]

# HAND-OFF
# Both levels' views from one build folder, their scan chains and a
# manifest. HANDOFF_RUNS names the runs that built them.
.PHONY: handoff handoff-selftest
handoff: vfu_lane-handoff kelso_vfu-handoff
	HANDOFF_RUNS="$(HANDOFF_RUNS)" scripts/handoff.sh

handoff-selftest:
	scripts/handoff_selftest.sh

# DOCUMENT FIGURES
# The power note and the measured blocks of the integration notes from the
# build folder of a make signoff run, which LANE_RUN, TOP_RUN and RUN_COMMIT
# name. The power split reuses that run's activity. A limit missed at FF
# still leaves its figures, which the notes give.
.PHONY: doc-figures
doc-figures:
	@[ -n "$(LANE_RUN)" ] && [ -n "$(TOP_RUN)" ] && [ -n "$(RUN_COMMIT)" ] || \
	  { echo "LANE_RUN, TOP_RUN and RUN_COMMIT must name the runs of the build folder"; exit 1; }
	scripts/power_ratios.sh power
	-CLOCK_CORNER=fast scripts/clock_insertion.sh
	scripts/port_timing.sh
	python3 scripts/power_doc.py --lane-run $(LANE_RUN) --top-run $(TOP_RUN) --commit $(RUN_COMMIT)
	python3 scripts/integration_figures.py --lane-run $(LANE_RUN) --top-run $(TOP_RUN) --commit $(RUN_COMMIT)
