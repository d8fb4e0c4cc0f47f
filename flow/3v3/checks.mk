# Release 3.3: sign-off, bench and own checks
# The grade's own checks run on build/3v3 through r33-TARGET. These targets add the bench, the early check, the scan
# chains, the spares, the port timing with the release's constraints and the sign-off run.

R33_SIGNOFF := signoff run signoff/xcor_3v3.toml
R33_SIGNOFF_FLAGS ?= --release
R33_TB_SOURCES := $(addprefix $(R33_BUILD)/tb/,xcor_model.sv xcor_bench.sv xcor_tests.sv xcor_tb.sv)

ifneq ($(G2_BUILD),$(R33_BUILD))

$(eval $(call spare_targets,r33,$(R33_BUILD),views/3.3,R33_SPARE_DEF))

.PHONY: bench-3.3 early-3.3 r33-scan-chains r33-port-timing signoff-3.3

# Lock, design, testbench, coverage and mutants of the patched RTL and bench
bench-3.3: r33-rtl r33-tb
	$(R33_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench_3v3

early-3.3: r33-early-def
	$(R33_SIGNOFF) --early $(R33_BUILD)/xcor_placed.def --out build/signoff/early_3v3

# Stitch report of the first global placement
r33-scan-chains: r33-synth
	$(MAKE) --no-print-directory -o $(R33_BUILD)/synth/xcor.v $(R33_BUILD)/scan_chains.txt $(R33_VARS)

# Every port group with the constraints of release 3.3
r33-port-timing: $(call g2_needs,r33-final r33-views)
	$(MAKE) --no-print-directory r30-port-timing CHECK_ONLY=1 PORT_BUILD=$(R33_BUILD) \
		PORT_MODE_SDCS='func:constraints/xcor_3v3_func.sdc mbist:constraints/xcor_3v3_mbist.sdc shift:constraints/xcor_1g2_shift.sdc'

# Layout picture of release 3.3
.PHONY: r33-pictures
r33-pictures: r33-final-def
	$(MAKE) pictures PICTURE_DEF=$(R33_BUILD)/xcor_final.def PICTURE_PNG=doc/images/layout_3_3.png \
		DENSITY_PNG=$(R33_BUILD)/density.png

# The frozen start of release 3.3 is the final layout of release 3.0, for its outline and pins.
signoff-3.3: r30-final-def r33-rtl r33-tb r33-final-def r33-gds r33-handoff r33-final-netlist r33-scan-chains r33-check-spares
	$(R33_SIGNOFF) $(R33_SIGNOFF_FLAGS)
	$(MAKE) r33-checks r33-sims r33-equiv r33-check-spares r33-port-timing r33-select-timing
	$(MAKE) storm-sweep STORM_RELEASE=3.3

endif
