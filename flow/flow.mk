FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
# Detailed routing of the top is the longest stage (2 h 14 min on eight
# threads in run T12) and runs alone, so it takes fourteen of the fifteen
# cores. A run repeats exactly only at the same thread count.
ROUTE_THREADS_vfu_lane ?= $(FLOW_THREADS)
ROUTE_THREADS_kelso_vfu ?= 14

# The platform's list is replaced, so it is repeated here. DFFHQx4 has no
# scan twin, so synthesis must leave it out.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_stage = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3)

# A level's synthesis depends on its own RTL only, as its design description
# lists it, so that a change in the top's RTL leaves the lane alone.
flow_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))") \
  flow/scripts/synth.tcl
flow_sdc = flow/$(1)/flow.sdc constraints/$(1).func.sdc

# STAGES OF ONE LEVEL
# $(1) level, $(2) floorplan script, $(3) power grid script, $(4) clock tree script
define flow_level
$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_synth.odb: $(call flow_rtl,$(1)) $(call flow_sdc,$(1)) flow/$(1)/config.mk
	$$(call flow_orfs,$(1)) synth

$(FLOW_BUILD)/$(1)/2_1_floorplan.odb: $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_synth.odb flow/scripts/$(2).tcl
	$$(call flow_stage,$(1),$(2),2_1_floorplan)

$(FLOW_BUILD)/$(1)/2_2_taps.odb: $(FLOW_BUILD)/$(1)/2_1_floorplan.odb flow/scripts/taps.tcl
	$$(call flow_stage,$(1),taps,2_2_taps)

$(FLOW_BUILD)/$(1)/2_3_pdn.odb: $(FLOW_BUILD)/$(1)/2_2_taps.odb flow/scripts/$(3).tcl
	$$(call flow_stage,$(1),$(3),2_3_pdn)

$(FLOW_BUILD)/$(1)/2_4_scan_swap.odb: $(FLOW_BUILD)/$(1)/2_3_pdn.odb flow/scripts/scan_swap.tcl
	$$(call flow_stage,$(1),scan_swap,2_4_scan_swap)

$(FLOW_BUILD)/$(1)/3_1_global_place.odb: $(FLOW_BUILD)/$(1)/2_4_scan_swap.odb flow/scripts/global_place.tcl
	$$(call flow_stage,$(1),global_place,3_1_global_place)

$(FLOW_BUILD)/$(1)/3_2_scan_stitch.odb: $(FLOW_BUILD)/$(1)/3_1_global_place.odb flow/scripts/scan_stitch.tcl
	$$(call flow_stage,$(1),scan_stitch,3_2_scan_stitch)

$(FLOW_BUILD)/$(1)/3_3_resize.odb: $(FLOW_BUILD)/$(1)/3_2_scan_stitch.odb flow/scripts/resize.tcl
	$$(call flow_stage,$(1),resize,3_3_resize)

$(FLOW_BUILD)/$(1)/3_4_detail_place.odb: $(FLOW_BUILD)/$(1)/3_3_resize.odb flow/scripts/detail_place.tcl
	$$(call flow_stage,$(1),detail_place,3_4_detail_place)

$(FLOW_BUILD)/$(1)/4_1_cts.odb: $(FLOW_BUILD)/$(1)/3_4_detail_place.odb flow/scripts/$(4).tcl flow/scripts/clock_tree.tcl
	$$(call flow_stage,$(1),$(4),4_1_cts)

$(FLOW_BUILD)/$(1)/4_2_cts_repair.odb: $(FLOW_BUILD)/$(1)/4_1_cts.odb flow/scripts/cts_repair.tcl
	$$(call flow_stage,$(1),cts_repair,4_2_cts_repair)

$(FLOW_BUILD)/$(1)/5_1_global_route.odb: $(FLOW_BUILD)/$(1)/4_2_cts_repair.odb flow/scripts/global_route.tcl
	$$(call flow_stage,$(1),global_route,5_1_global_route)

$(FLOW_BUILD)/$(1)/5_2_detail_route.odb: $(FLOW_BUILD)/$(1)/5_1_global_route.odb flow/scripts/detail_route.tcl
	$$(call flow_stage,$(1),detail_route,5_2_detail_route) NUM_CORES=$(ROUTE_THREADS_$(1))

$(FLOW_BUILD)/$(1)/5_3_antennas.odb: $(FLOW_BUILD)/$(1)/5_2_detail_route.odb flow/scripts/antennas.tcl
	$$(call flow_stage,$(1),antennas,5_3_antennas)

$(FLOW_BUILD)/$(1)/6_1_fill.odb: $(FLOW_BUILD)/$(1)/$(FILL_SOURCE_$(1)).odb flow/scripts/fill.tcl
	$$(call flow_stage,$(1),fill,6_1_fill) FILL_SOURCE=$(FILL_SOURCE_$(1))

$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/6_1_fill.odb flow/scripts/final.tcl
	$$(call flow_stage,$(1),final,6_final)

# Repair on the extracted wires, with only the changed nets routed again.
$(FLOW_BUILD)/$(1)/5_3_antennas.spef: $(FLOW_BUILD)/$(1)/5_3_antennas.odb flow/scripts/extract.tcl
	$$(call flow_stage,$(1),extract,5_3_extract)

$(FLOW_BUILD)/$(1)/5_4_eco.odb: $(FLOW_BUILD)/$(1)/5_3_antennas.spef flow/scripts/eco.tcl
	$$(call flow_stage,$(1),eco,5_4_eco)

# The GDS is streamed by KLayout from the final DEF, with the platform's
# layer map and the cells' own GDS. The technology file finds the LEFs
# relative to the DEF's folder.
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb
	$$(call flow_orfs,$(1)) do-klayout_tech do-klayout do-gds-merged RESULTS_DIR=$(FLOW_BUILD)/$(1)
	mv $(FLOW_BUILD)/$(1)/6_1_merged.gds $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-synth: $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_synth.odb
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_4_scan_swap.odb
$(1)-global-place: $(FLOW_BUILD)/$(1)/3_1_global_place.odb
$(1)-place: $(FLOW_BUILD)/$(1)/3_4_detail_place.odb
$(1)-cts: $(FLOW_BUILD)/$(1)/4_2_cts_repair.odb
$(1)-global-route: $(FLOW_BUILD)/$(1)/5_1_global_route.odb
$(1)-route: $(FLOW_BUILD)/$(1)/5_3_antennas.odb
$(1)-eco: $(FLOW_BUILD)/$(1)/5_4_eco.odb
$(1)-final: $(FLOW_BUILD)/$(1)/6_final.odb
$(1)-gds: $(FLOW_BUILD)/$(1)/6_final.gds
endef

# Both levels are filled after their repair on the extracted wires. The top
# has two clocks, and hold between them is repaired in a fast-corner
# session of its own after that. The top's last stage before fill swaps
# clock gates whose enable check misses setup, in place.
FILL_SOURCE_vfu_lane = 5_4_eco
FILL_SOURCE_kelso_vfu = 5_6_eco_gates

$(eval $(call flow_level,vfu_lane,floorplan_lane,pdn_lane,cts))
$(eval $(call flow_level,kelso_vfu,floorplan_top,pdn_top,cts_top))

$(FLOW_BUILD)/kelso_vfu/5_5_eco_clocks.odb: $(FLOW_BUILD)/kelso_vfu/5_4_eco.odb flow/scripts/eco_clocks.tcl
	$(call flow_stage,kelso_vfu,eco_clocks,5_5_eco_clocks)

# Clock gates whose enable check misses setup, swapped in place.
$(FLOW_BUILD)/kelso_vfu/5_6_eco_gates.odb: $(FLOW_BUILD)/kelso_vfu/5_5_eco_clocks.odb flow/scripts/eco_gates.tcl
	$(call flow_stage,kelso_vfu,eco_gates,5_6_eco_gates)

# Slew on the extracted wires, with the changed nets routed again. This stage
# is not part of the build: a new session's detailed routing finds about 390
# metal spacing violations on the top's routed database without any change
# (run T37), so its patch cannot be routed clean. It runs when
# FILL_SOURCE_kelso_vfu=5_6_eco_slew is given on the make command line.
$(FLOW_BUILD)/kelso_vfu/5_6_eco_slew.odb: $(FLOW_BUILD)/kelso_vfu/5_5_eco_clocks.odb flow/scripts/eco_slew.tcl
	$(call flow_stage,kelso_vfu,eco_slew,5_6_eco_slew) NUM_CORES=$(ROUTE_THREADS_kelso_vfu)

# HAND-OFF VIEWS
# LEF and a timing view for each corner, each written in a session of its
# own, then the netlist and parasitics of the final database, and sign-off's
# constraints for each mode with the port budgets resolved on it.
# VIEW_SOURCE names an earlier stage for views ahead of routing.
VIEW_SOURCE ?= 6_final
define flow_views
$(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib $(FLOW_BUILD)/$(1)/views/$(1)_typical.lib $(FLOW_BUILD)/$(1)/views/$(1)_fast.lib &: \
    $(FLOW_BUILD)/$(1)/$(VIEW_SOURCE).odb flow/scripts/views.tcl
	$$(call flow_stage,$(1),views,7_views_slow) VIEW_CORNER=slow VIEW_SOURCE=$(VIEW_SOURCE)
	$$(call flow_stage,$(1),views,7_views_typical) VIEW_CORNER=typical VIEW_SOURCE=$(VIEW_SOURCE)
	$$(call flow_stage,$(1),views,7_views_fast) VIEW_CORNER=fast VIEW_SOURCE=$(VIEW_SOURCE)

$(FLOW_BUILD)/$(1)/views/$(1).v $(FLOW_BUILD)/$(1)/views/$(1).spef &: $(FLOW_BUILD)/$(1)/6_final.odb
	mkdir -p $(FLOW_BUILD)/$(1)/views
	cp $(FLOW_BUILD)/$(1)/6_final.v $(FLOW_BUILD)/$(1)/views/$(1).v
	cp $(FLOW_BUILD)/$(1)/6_final.spef $(FLOW_BUILD)/$(1)/views/$(1).spef

$(FLOW_BUILD)/$(1)/views/$(1).func.sdc $(FLOW_BUILD)/$(1)/views/$(1).shift.sdc $(FLOW_BUILD)/$(1)/views/$(1).capture.sdc &: \
    $(FLOW_BUILD)/$(1)/6_final.odb flow/scripts/views_sdc.tcl $(foreach mode,func shift capture,constraints/$(1).$(mode).sdc)
	$$(call flow_stage,$(1),views_sdc,7_views_func_sdc) VIEW_MODE=func
	$$(call flow_stage,$(1),views_sdc,7_views_shift_sdc) VIEW_MODE=shift
	$$(call flow_stage,$(1),views_sdc,7_views_capture_sdc) VIEW_MODE=capture

.PHONY: $(1)-views $(1)-handoff
$(1)-views: $(FLOW_BUILD)/$(1)/views/$(1).lef
$(1)-handoff: $(foreach view,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v $(1).spef \
    $(1).func.sdc $(1).shift.sdc $(1).capture.sdc,$(FLOW_BUILD)/$(1)/views/$(view)) $(FLOW_BUILD)/$(1)/6_final.gds
endef

$(eval $(call flow_views,vfu_lane))
$(eval $(call flow_views,kelso_vfu))

# The top is synthesized and placed on the routed lane's views.
LANE_VIEWS = $(FLOW_BUILD)/vfu_lane/views
$(FLOW_BUILD)/kelso_vfu/results/asap7/kelso_vfu/base/1_synth.odb: $(LANE_VIEWS)/vfu_lane.lef
$(FLOW_BUILD)/kelso_vfu/6_final.gds: $(FLOW_BUILD)/vfu_lane/6_final.gds
