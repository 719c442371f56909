# Physical flow for every level

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_REPO)/build/flow
FLOW_CORES ?= 6
FLOW_MODE ?= flow

# DFFHQx4 has no scan twin, so the flops must map to DFFHQN. The platform
# sets DONT_USE_CELLS with a plain assignment, so it goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Left free, ABC mapped 42% of the buffer manager to SLVT against the
# limit of 28%. Synthesis maps to LVT and RVT, and the repair steps from
# the floorplan on may swap cells on failing paths to SLVT.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	REPO=$(FLOW_REPO) WORK_HOME=$(FLOW_BUILD)/$(1) \
	DESIGN_CONFIG=$(FLOW_REPO)/flow/config/$(1).mk \
	NUM_CORES=$(FLOW_CORES) SIGNOFF_MODE=$(FLOW_MODE) \
	DONT_USE_CELLS='$(if $(2),$(FLOW_SYNTH_DONT_USE),$(FLOW_DONT_USE))' $(FLOW_ARGS)

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Inputs of each stage, hashed so that a stage reruns only when one of
# them changes in content
FLOW_COMMON = $(FLOW_REPO)/flow/config/common.mk
FLOW_SYNTH_INPUTS = $(FLOW_REPO)/rtl/tm_pkg.sv $(sort $(wildcard $(FLOW_REPO)/rtl/common/*.sv)) \
	$(FLOW_REPO)/constraints/common.tcl $(FLOW_REPO)/flow/budgets.tcl $(FLOW_REPO)/flow/hooks/synth_keep.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_REPO)/flow/pin_order.tcl \
	$(addprefix $(FLOW_REPO)/flow/hooks/,pins.tcl macros.tcl pre_floorplan.tcl floorplan.tcl \
		pdn_partition.tcl pdn_top.tcl post_pdn.tcl selector_anchor.tcl remove_slivers.tcl) \
	$(addprefix $(FLOW_REPO)/scripts/flow/,pins_util.tcl floorplan_util.tcl flow_checks.tcl scan_replace.tcl)
FLOW_PLACE_INPUTS = $(addprefix $(FLOW_REPO)/flow/hooks/,scan_stitch.tcl pre_resize.tcl pre_detail_place.tcl post_place.tcl) \
	$(addprefix $(FLOW_REPO)/scripts/flow/,scan_chains.tcl flow_checks.tcl)

FLOW_CTS_INPUTS = $(addprefix $(FLOW_REPO)/flow/hooks/,pre_cts.tcl post_cts.tcl top_clock_balance.tcl partition_clock_balance.tcl) \
	$(FLOW_REPO)/scripts/flow/clock_groups.tcl
FLOW_ROUTE_INPUTS = $(FLOW_REPO)/flow/config/common.mk $(FLOW_REPO)/flow/hooks/global_route_bufmgr.tcl
FLOW_FINAL_INPUTS = $(addprefix $(FLOW_REPO)/flow/hooks/,pre_final_report.tcl)

flow_synth_inputs = $(FLOW_COMMON) $(FLOW_SYNTH_INPUTS) $(FLOW_REPO)/flow/config/$(1).mk \
	$(FLOW_REPO)/constraints/$(1)/$(1).sdc $(sort $(wildcard $(FLOW_REPO)/rtl/$(2)/*.sv))

.PHONY: flow-force
flow-force:

# $(1) level, $(2) stage, $(3) inputs
define flow_hash
$(FLOW_BUILD)/$(1)/$(2).hash: flow-force
	@mkdir -p $$(@D)
	@(echo "$(FLOW_MODE) $(FLOW_ARGS) $(FLOW_DONT_USE) $(FLOW_SYNTH_DONT_USE)"; cat $(3)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) $(2) inputs changed"; fi
endef

# $(1) level, $(2) rtl folder, $(3) short name, $(4) extra floorplan inputs,
# $(5) extra tree inputs
define flow_level
$(eval $(call flow_hash,$(1),synth,$(call flow_synth_inputs,$(1),$(2))))
$(eval $(call flow_hash,$(1),floorplan,$(FLOW_FLOORPLAN_INPUTS) $(4)))
$(eval $(call flow_hash,$(1),place,$(FLOW_PLACE_INPUTS)))
$(eval $(call flow_hash,$(1),cts,$(FLOW_CTS_INPUTS) $(5)))
$(eval $(call flow_hash,$(1),route,$(FLOW_ROUTE_INPUTS)))
$(eval $(call flow_hash,$(1),eco,$(FLOW_REPO)/flow/eco/timing_eco.tcl $(FLOW_REPO)/flow/eco/hold_eco.tcl))
$(eval $(call flow_hash,$(1),final,$(FLOW_FINAL_INPUTS)))

$(FLOW_BUILD)/$(1)/synth.done: $(FLOW_BUILD)/$(1)/synth.hash
	$(call flow_orfs,$(1),synth) clean_synth
	$(call flow_orfs,$(1),synth) synth
	$(FLOW_REPO)/scripts/flow/report_synth.sh $(call flow_results,$(1)) | tee $(FLOW_BUILD)/$(1)/synth_cells.txt
	touch $$@

$(FLOW_BUILD)/$(1)/floorplan.done: $(FLOW_BUILD)/$(1)/synth.done $(FLOW_BUILD)/$(1)/floorplan.hash
	$(call flow_orfs,$(1)) clean_floorplan
	$(call flow_orfs,$(1)) floorplan
	touch $$@

$(FLOW_BUILD)/$(1)/gpl.done: $(FLOW_BUILD)/$(1)/floorplan.done $(FLOW_BUILD)/$(1)/place.hash
	$(call flow_orfs,$(1)) clean_place
	$(call flow_orfs,$(1)) 3_3_place_gp
	touch $$@

$(FLOW_BUILD)/$(1)/place.done: $(FLOW_BUILD)/$(1)/gpl.done $(FLOW_REPO)/scripts/flow/run_check.sh \
		$(FLOW_REPO)/scripts/flow/check_floorplan.tcl $(FLOW_REPO)/scripts/flow/report_placed.tcl
	$(call flow_orfs,$(1)) place
	$(FLOW_REPO)/scripts/flow/run_check.sh $(1) $(call flow_results,$(1))/3_place.odb $(FLOW_BUILD)/$(1)
	touch $$@

$(FLOW_BUILD)/$(1)/cts.done: $(FLOW_BUILD)/$(1)/place.done $(FLOW_BUILD)/$(1)/cts.hash
	$(call flow_orfs,$(1)) clean_cts
	$(call flow_orfs,$(1)) cts
	touch $$@

$(FLOW_BUILD)/$(1)/grt.done: $(FLOW_BUILD)/$(1)/cts.done $(FLOW_BUILD)/$(1)/route.hash
	$(call flow_orfs,$(1)) clean_route
	$(call flow_orfs,$(1)) grt
	touch $$@

$(FLOW_BUILD)/$(1)/route.done: $(FLOW_BUILD)/$(1)/grt.done
	$(call flow_orfs,$(1)) route
	touch $$@

# Timing ECO on the routed database: SLVT swaps on failing setup paths,
# then hold and slew repair by buffers with the changed nets routed
# again. Each writes 5_route.odb, which the final stage reads.
$(FLOW_BUILD)/$(1)/eco.done: $(FLOW_BUILD)/$(1)/route.done $(FLOW_BUILD)/$(1)/eco.hash
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_REPO)/flow/eco/timing_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_REPO)/flow/eco/timing_eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_STEP=repair
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_REPO)/flow/eco/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_eco || \
		echo "flow: $(1) hold ECO FAILED, so the finish stage reads the database before it"
	touch $$@

$(FLOW_BUILD)/$(1)/final.done: $(FLOW_BUILD)/$(1)/eco.done $(FLOW_BUILD)/$(1)/final.hash
	$(call flow_orfs,$(1)) clean_finish
	$(call flow_orfs,$(1)) finish
	touch $$@

.PHONY: $(3)-synth $(3)-floorplan $(3)-gpl $(3)-place $(3)-cts $(3)-grt $(3)-route $(3)-eco $(3)-final $(3)-clean
$(3)-synth: $(FLOW_BUILD)/$(1)/synth.done
$(3)-floorplan: $(FLOW_BUILD)/$(1)/floorplan.done
$(3)-gpl: $(FLOW_BUILD)/$(1)/gpl.done
$(3)-place: $(FLOW_BUILD)/$(1)/place.done
$(3)-cts: $(FLOW_BUILD)/$(1)/cts.done
$(3)-grt: $(FLOW_BUILD)/$(1)/grt.done
$(3)-route: $(FLOW_BUILD)/$(1)/route.done
$(3)-eco: $(FLOW_BUILD)/$(1)/eco.done
$(3)-final: $(FLOW_BUILD)/$(1)/final.done
$(3)-clean:
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(eval $(call flow_level,tm_qsched,qsched,qsched))
$(eval $(call flow_level,tm_bufmgr,bufmgr,bufmgr,$(FLOW_REPO)/flow/hooks/fastroute_bufmgr.tcl))

# Hand-off views of each routed partition. Each corner's view is written
# in a session of its own, because with several corners loaded the fast
# model takes the slow clock-to-output delays. Within the session the
# model is written once at each transition of the input check tables.
# The views carry those tables, an early arc beside each output's, the
# budget's drive and load limits and the derates that the model writer
# leaves out. The insertion delays of the partition's registers go
# beside them for the top's clock balance.
FLOW_VIEWS = $(FLOW_BUILD)/handoff

define flow_views
$(eval $(call flow_hash,$(1),views,$(addprefix $(FLOW_REPO)/scripts/flow/,write_view.tcl view_derates.tcl view_limits.tcl) $(FLOW_REPO)/flow/budgets.tcl))
$(FLOW_VIEWS)/$(1).done: $(FLOW_BUILD)/$(1)/final.done $(FLOW_BUILD)/$(1)/views.hash
	mkdir -p $(FLOW_VIEWS)
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_REPO)/scripts/flow/write_view.tcl RUN_LOG_NAME_STEM=view_slow CORNERS=slow
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_REPO)/scripts/flow/write_view.tcl RUN_LOG_NAME_STEM=view_typical CORNERS=typical
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_REPO)/scripts/flow/write_view.tcl RUN_LOG_NAME_STEM=view_fast CORNERS=fast
	cd $(call flow_results,$(1)) && cp $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(FLOW_VIEWS)/
	cd $(call flow_results,$(1)) && cp 6_final.gds $(FLOW_VIEWS)/$(1).gds
	cd $(call flow_results,$(1)) && cp 6_final.v $(FLOW_VIEWS)/$(1).v
	cd $(call flow_results,$(1)) && cp 6_final.spef $(FLOW_VIEWS)/$(1).spef
	cd $(call flow_results,$(1)) && cp 6_final.sdc $(FLOW_VIEWS)/$(1).sdc
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_REPO)/scripts/flow/clock_insertion.tcl \
		RUN_LOG_NAME_STEM=clock_insertion INSERTION_FILE=$(FLOW_VIEWS)/$(1)_clock.txt
	touch $$@
endef

$(eval $(call flow_views,tm_qsched))
$(eval $(call flow_views,tm_bufmgr))

# Top level on the partition abstracts
FLOW_TOP_INPUTS = $(FLOW_VIEWS)/tm_qsched.done $(FLOW_VIEWS)/tm_bufmgr.done
$(eval $(call flow_level,tm_slice,slice,slice,,$(addprefix $(FLOW_REPO)/flow/hooks/,post_cts_top.tcl top_clock_leaves.tcl)))
$(FLOW_BUILD)/tm_slice/synth.done: $(FLOW_TOP_INPUTS)

# Cross-partition paths, flat on the placed netlists
.PHONY: cross-paths
cross-paths: $(FLOW_BUILD)/tm_slice/place.done
	$(FLOW_REPO)/scripts/flow/cross_paths.sh $(FLOW_BUILD) | tee $(FLOW_BUILD)/cross_paths.txt

.PHONY: flow-partitions flow-all flow-final
flow-partitions: qsched-place bufmgr-place
flow-all: slice-place cross-paths
flow-final: $(FLOW_VIEWS)/tm_qsched.done $(FLOW_VIEWS)/tm_bufmgr.done slice-final

# Top synthesis for the early sign-off in CI, with the partitions as
# black boxes and none of their views
.PHONY: slice-synth-early
slice-synth-early:
	$(call flow_orfs_early) clean_synth
	$(call flow_orfs_early) $(FLOW_REPO)/build/flow-early/tm_slice/results/asap7/tm_slice/base/1_2_yosys.v
	python3 $(FLOW_REPO)/scripts/flow/strip_box_parameters.py \
		$(FLOW_REPO)/build/flow-early/tm_slice/results/asap7/tm_slice/base/1_2_yosys.v \
		$(FLOW_REPO)/build/flow-early/tm_slice/synth_early.v

flow_orfs_early = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	REPO=$(FLOW_REPO) WORK_HOME=$(FLOW_REPO)/build/flow-early/tm_slice \
	DESIGN_CONFIG=$(FLOW_REPO)/flow/config/tm_slice.mk \
	NUM_CORES=$(FLOW_CORES) SIGNOFF_MODE=func TOP_EARLY=1 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
