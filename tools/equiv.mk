# Equivalence check of a netlist against the RTL, by default the placed netlist

EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_BUDGET ?= 600
EQUIV_DESIGN ?= design.json
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))')
EQUIV_SYNTH ?= $(FLOW_BUILD)/synth
EQUIV_HINTS := $(EQUIV_SYNTH)/hints
EQUIV_WORK ?= build/equiv/$(basename $(notdir $(EQUIV_NETLIST)))

# Slow corner libraries of the flow, and the memory
# eqcheck refuses a path through a symbolic link, so every path is resolved.
EQUIV_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBRARIES := $(realpath $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(EQUIV_LIBRARY_DIR)/fakeregfile_128x64.lib)
equiv_comma := ,
EQUIV_LIBRARY_LIST := $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBRARIES)))

.PHONY: equiv

# Reference from the RTL
# The RTL ties scan_out low and the chains are stitched after placement, so the port is left out of both designs.
$(EQUIV_WORK)/inputs/reference.v: $(EQUIV_DESIGN) $(EQUIV_RTL) tools/equiv.mk
	@test -n "$(EQUIV_LIBRARIES)" || { echo "equiv: no libraries in $(EQUIV_LIBRARY_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@echo "equiv: reference from $(words $(EQUIV_RTL)) RTL files"
	gatesyn ref --top xcor $(addprefix --lib ,$(EQUIV_LIBRARIES)) --blackbox fakeregfile_128x64 \
		--remove-port scan_out --findings $(EQUIV_WORK)/reference.findings -o $@ $(EQUIV_RTL) \
		> $(EQUIV_WORK)/reference.log 2>&1 || { tail -20 $(EQUIV_WORK)/reference.log; rm -f $@; exit 1; }
	@grep -E "^(x|z|undriven|full_case|parallel_case|latch) " $(EQUIV_WORK)/reference.findings \
		| sed 's/^/equiv: reference holds /' || true

# Netlist copy without the scan outputs
$(EQUIV_WORK)/inputs/netlist.v: $(EQUIV_NETLIST) scripts/drop_ports.py
	@mkdir -p $(@D)
	python3 scripts/drop_ports.py $< $@ scan_out

# Stages and register hints of the synthesis run that made the netlist
$(EQUIV_WORK)/inputs/hints/hints.lec: $(EQUIV_SYNTH)/xcor.v
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv: no hints in $(EQUIV_HINTS)"; exit 1; }
	@rm -rf $(EQUIV_WORK)/inputs/hints
	@mkdir -p $(EQUIV_WORK)/inputs
	cp -r $(EQUIV_HINTS) $(EQUIV_WORK)/inputs/hints

# Job file
$(EQUIV_WORK)/job.yaml: tools/equiv_job.yaml FORCE
	@mkdir -p $(@D)
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBRARY_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" $< > $@

# Run the check in the resolved folder, with the inputs one folder below
# Only exit 0 passes. Exit 2 is no answer, which can hide a real difference.
equiv: $(EQUIV_WORK)/inputs/reference.v $(EQUIV_WORK)/inputs/netlist.v $(EQUIV_WORK)/inputs/hints/hints.lec $(EQUIV_WORK)/job.yaml
	@echo "equiv: $(EQUIV_NETLIST) against the RTL, budget $(EQUIV_BUDGET) s"
	@cd -P $(EQUIV_WORK) || exit 1; \
	rm -f run.log eqcheck.log report.json; \
	start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	echo "equiv: eqcheck exit $$status after $$(( $$(date +%s) - start )) s in $$(pwd)"; \
	grep -h -e "Found difference for" -e "Verdict:" run.log | sed 's/.*\[eqcheck\] /equiv: /'; \
	test -f report.json && python3 -c 'import json; why = json.load(open("report.json"))["why"]; why and print("equiv:", why)'; \
	if [ $$status -ne 0 ]; then \
		grep -h "diagnosis:" run.log | sed 's/.*diagnosis: /equiv: /' | head -8; \
		echo "equiv: FAIL"; exit 1; \
	fi; \
	echo "equiv: PASS"
