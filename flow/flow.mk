# Piave-XCOR flow targets: synthesis to detailed placement

include tools/flow.mk

FLOW_BUILD := build/flow
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/xcor/base
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*))
PLACED_DEF := $(FLOW_BUILD)/xcor_placed.def

# Flop and latch kinds without a scan twin stay out, as do the platform's slow and crowded cells.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFASRHQN* DFFLQ*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ORFS_WORK)) \
	BUILD_DIR=$(abspath $(FLOW_BUILD)) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Write a digest of the named files, and touch it only when it changes
define fingerprint
@mkdir -p $(dir $(1))
@{ echo '$(2)'; cat $(2); } | md5sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

.PHONY: synth floorplan place early-def check-floorplan FORCE
FORCE:

# Synthesis
synth: $(FLOW_BUILD)/synth/xcor.v

$(FLOW_BUILD)/synth.md5: FORCE
	$(call fingerprint,$@,$(RTL_SOURCES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(FLOW_BUILD)/synth/xcor.v: $(FLOW_BUILD)/synth.md5
	@test -n "$(RTL_SOURCES)" || { echo "no RTL sources"; exit 1; }
	@mkdir -p $(@D)
	@echo "synthesis of $(words $(RTL_SOURCES)) files"
	$(SYNTHESIZE) $(abspath $(@D)) constraints/xcor_func.sdc $(RTL_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	echo "source $(abspath constraints/xcor_func.sdc)" > $(@D)/xcor.sdc

# Layout stages: name, stage before, files that the stage reads
# Each stage runs again when the content of its own files or of an earlier stage's files changes.
define stage
$(FLOW_BUILD)/$(1).md5: $(FLOW_BUILD)/$(2).md5 FORCE
	$$(call fingerprint,$$@,$(FLOW_BUILD)/$(2).md5 $(3) flow/config.mk flow/flow.mk flow/checks.tcl)

$(FLOW_BUILD)/$(1).done: $(FLOW_BUILD)/$(1).md5 | $(FLOW_BUILD)/$(2).done
	@echo "stage $(1)"
	$$(ORFS) do-$(1) $(4) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1).log; exit 1; }
	@grep -h "^xcor:" $(FLOW_BUILD)/$(1).log || true
	@touch $$@
endef

$(FLOW_BUILD)/1_synth.md5: $(FLOW_BUILD)/synth/xcor.v FORCE
	$(call fingerprint,$@,$(FLOW_BUILD)/synth/xcor.v $(FLOW_BUILD)/synth/xcor.sdc $(CONSTRAINTS) flow/netlist.tcl flow/outline.tcl flow/config.mk flow/flow.mk flow/checks.tcl)

$(FLOW_BUILD)/1_synth.done: $(FLOW_BUILD)/1_synth.md5 | $(FLOW_BUILD)/synth/xcor.v
	@echo "stage 1_synth"
	@mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD)/synth/xcor.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_BUILD)/synth/xcor.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth > $(FLOW_BUILD)/1_synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/1_synth.log; exit 1; }
	@grep -h "^xcor:" $(FLOW_BUILD)/1_synth.log || true
	@touch $@

$(eval $(call stage,2_1_floorplan,1_synth,flow/keep_registers.tcl flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl flow/macro_check.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl flow/grid.tcl flow/m7_reserve.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/scan_stitch.tcl))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,flow/pins.tcl flow/pins_check.tcl))
$(eval $(call stage,3_3_place_gp,3_2_place_iop,flow/global_place.tcl flow/scan_enable.tcl))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,flow/resize.tcl))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,flow/detail_place.tcl,do-3_place do-3_place.sdc))

floorplan: $(FLOW_BUILD)/2_4_floorplan_pdn.done

place: $(FLOW_BUILD)/3_5_place_dp.done

# Placed design for the early sign-off run
early-def: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_BUILD)/3_5_place_dp.done
	cp $(ORFS_RESULTS)/3_5_place_dp.def $@

# Floorplan and scan targets on the placed design
CHECK_DEF ?= $(PLACED_DEF)

check-floorplan: $(if $(filter $(PLACED_DEF),$(CHECK_DEF)),$(PLACED_DEF))
	CHECK_DEF=$(CHECK_DEF) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(CHECK_LAYOUT) scripts/check_floorplan.tcl
