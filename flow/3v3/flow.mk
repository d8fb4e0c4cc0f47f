# Release 3.3: new layout of release 3.1 with its repairs
# Release 3.3 runs the grade's targets in a build folder of its own, with the die, pins, pin order, spare lattice
# and settings of release 3.0 and constraints of its own. make r33-TARGET runs g2-TARGET so, on the netlist of the
# patched RTL.

R33_BUILD := build/3v3
R33_RTL_PATCHES := $(R31_RTL_PATCHES) eco/ager_slot_time.patch eco/release_any_way.patch
R33_TB_PATCHES := $(R31_TB_PATCHES) eco/repairs_3_3_tests.patch
R33_RTL_SOURCES = $(patsubst rtl/%,$(R33_BUILD)/rtl/%,$(RTL_SOURCES))
R33_SDC := constraints/xcor_3v3_func.sdc
R33_CONSTRAINTS := $(sort $(wildcard constraints/xcor_3v3_*)) constraints/xcor_1g2_window.tcl constraints/xcor_1g2_shift.sdc

# Variables of the grade's targets
# Those of release 3.0 come first, and the later ones of release 3.3 take their place on the sub-make's command line.
R33_VARS := $(R30_VARS) G2_BUILD=$(R33_BUILD) G2_CONFIG=flow/3v3/config.mk \
	G2_SETTINGS_FILES='flow/config.mk flow/1g2/config.mk flow/2v1/config.mk flow/3v0/config.mk flow/3v3/config.mk' \
	G2_CHECK_CONFIG='flow/config.mk flow/3v0/config.mk flow/3v3/config.mk' \
	G2_SDC=$(R33_SDC) G2_CONSTRAINTS='$(R33_CONSTRAINTS)' G2_COMMITTED_VIEWS=views/3.3 G2_DESIGN=flow/3v3/design.json \
	G2_MODE_SDC_func=constraints/xcor_3v3_func.sdc G2_MODE_SDC_mbist=constraints/xcor_3v3_mbist.sdc

# The grade's targets run on build/3v3 as sub-makes, where these rules would clash with theirs for the same files.
ifneq ($(G2_BUILD),$(R33_BUILD))

.PHONY: r33-rtl r33-tb r33-synth

# Patch copies of rtl/ and tb/
# The copy rule of release 3.1 writes into R31_BUILD, which these two digests set to build/3v3.
$(R33_BUILD)/rtl.md5 $(R33_BUILD)/tb.md5: R31_BUILD := $(R33_BUILD)

r33-rtl: $(R33_BUILD)/rtl.md5

$(R33_BUILD)/rtl.md5: $(RTL_SOURCES) $(R33_RTL_PATCHES) FORCE
	$(call patched_copy,rtl,$(R33_RTL_PATCHES),$@)

r33-tb: $(R33_BUILD)/tb.md5

$(R33_BUILD)/tb.md5: $(wildcard tb/*.sv tb/models/*.v) $(R33_TB_PATCHES) FORCE
	$(call patched_copy,tb,$(R33_TB_PATCHES),$@)

# Synthesis of the patched RTL with the grade's script
r33-synth: $(R33_BUILD)/synth/xcor.v

$(R33_BUILD)/synth.md5: $(R33_BUILD)/rtl.md5 FORCE
	$(call fingerprint,$@,$(R33_RTL_SOURCES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS) $(R33_CONSTRAINTS))

$(R33_BUILD)/synth/xcor.v: $(R33_BUILD)/synth.md5
	@mkdir -p $(@D)
	@echo "release 3.3: synthesis of the patched RTL"
	$(SYNTHESIZE) $(abspath $(@D)) $(R33_SDC) $(R33_RTL_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	echo "source $(abspath $(R33_SDC))" > $(@D)/xcor.sdc

# Layout and reports
# The sub-make takes the netlist as made here, since the grade's own rule for it synthesizes the release 1.1 RTL.
# Its netlist stage still sees a new netlist by its digest.
r33-%: r33-synth
	$(MAKE) --no-print-directory -o $(R33_BUILD)/synth/xcor.v g2-$* $(R33_VARS)

endif
