# Release 1.1: functional ECO on the routed design of release 1.0
# The patch applies to a copy of rtl/ under build/eco1/rtl, and rtl/ stays as released.

ECO1_BUILD := build/eco1
ECO1_RTL := $(ECO1_BUILD)/rtl
ECO1_PATCHES := eco/ager_quiet.patch
ECO1_RTL_SOURCES = $(patsubst rtl/%,$(ECO1_RTL)/%,$(RTL_SOURCES))

.PHONY: eco1-rtl eco1-synth

# Patched RTL; a file is rewritten only when its content changes
eco1-rtl: $(ECO1_BUILD)/rtl.md5

$(ECO1_BUILD)/rtl.md5: $(RTL_SOURCES) $(ECO1_PATCHES) FORCE
	@rm -rf $(ECO1_BUILD)/rtl.new && mkdir -p $(ECO1_BUILD)/rtl.new
	@cp -r rtl $(ECO1_BUILD)/rtl.new/
	@for p in $(ECO1_PATCHES); do patch -s -d $(ECO1_BUILD)/rtl.new -p1 --no-backup-if-mismatch < $$p || exit 1; done
	@mkdir -p $(ECO1_RTL)
	@rsync -rc --delete $(ECO1_BUILD)/rtl.new/rtl/ $(ECO1_RTL)/
	@rm -rf $(ECO1_BUILD)/rtl.new
	@cat $(ECO1_RTL_SOURCES) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

# Resynthesis of the patched RTL with the release's script and constraints
eco1-synth: $(ECO1_BUILD)/synth/xcor.v

$(ECO1_BUILD)/synth.md5: $(ECO1_BUILD)/rtl.md5 FORCE
	$(call fingerprint,$@,$(ECO1_RTL_SOURCES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(ECO1_BUILD)/synth/xcor.v: $(ECO1_BUILD)/synth.md5
	@mkdir -p $(@D)
	@echo "synthesis of the patched RTL"
	$(SYNTHESIZE) $(abspath $(@D)) constraints/xcor_func.sdc $(ECO1_RTL_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	echo "source $(abspath constraints/xcor_func.sdc)" > $(@D)/xcor.sdc
