# Stuck-at patterns of release 3.2, on the final netlist of release 3.1

ATPG_BUILD := build/atpg
ATPG_ENGINE := $(ATPG_BUILD)/engine
ATPG_NETLIST_SOURCE = $(R31_NETLIST)
ATPG_CHAINS := views/3.1/xcor_scan_chains.txt
ATPG_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_SEED := 1
ATPG_MISREAD ?=

# The pattern set repeats exactly at a fixed seed and thread count, so both are pinned here.
ATPG_THREADS := 8
ATPG_RUN = python3 atpg/xcor_atpg.py --netlist $(ATPG_NETLIST_SOURCE) --top xcor --chains $(ATPG_CHAINS) \
	--liberty-dir $(ATPG_LIBERTY_DIR) --macro fakeregfile_128x64 --macro-liberty $(ATPG_LIBERTY_DIR)/fakeregfile_128x64.lib \
	--engine $(ATPG_ENGINE) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --random-blocks 1024 \
	$(if $(ATPG_MISREAD),--misread '$(ATPG_MISREAD)')

.PHONY: atpg atpg-engine atpg-views atpg-misread atpg-unit

# Fault simulator and test generator
# The SAT solver is CaDiCaL from the distribution's libcadical-dev.
atpg-engine: $(ATPG_ENGINE)

$(ATPG_ENGINE): atpg/engine.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -o $@ $< -lcadical -lpthread

# Run the engine again when the content of the netlist, the chains or the engine's sources changes
$(ATPG_BUILD)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@test -f $(ATPG_NETLIST_SOURCE) || { echo "atpg: FAIL, no netlist $(ATPG_NETLIST_SOURCE)"; exit 1; }
	@cat $(ATPG_NETLIST_SOURCE) $(ATPG_CHAINS) atpg/*.py atpg/engine.cpp | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

atpg: $(ATPG_BUILD)/summary.txt

$(ATPG_BUILD)/summary.txt: $(ATPG_BUILD)/inputs.md5 $(ATPG_ENGINE)
	@echo "atpg: stuck-at patterns for $(ATPG_NETLIST_SOURCE), $(ATPG_THREADS) threads, seed $(ATPG_SEED)"
	@set -o pipefail; $(ATPG_RUN) --out $(ATPG_BUILD) | tee $(ATPG_BUILD)/atpg.log \
		| grep --line-buffered -v -E "engine: (random block|test generation)"

# Coverage summary of the views, without the run time
atpg-views: $(ATPG_BUILD)/views/xcor_atpg_summary.txt

$(ATPG_BUILD)/views/xcor_atpg_summary.txt: $(ATPG_BUILD)/summary.txt
	@mkdir -p $(@D)
	@{ echo "# Stuck-at coverage of release 3.2, written by atpg/xcor_atpg.py (make atpg-views) from the final netlist of release 3.1"; \
		grep -v -E "^run_seconds " $<; } > $@
	@echo "atpg-views: wrote $@"

# Planted fault: the engine reads one cell's function wrong, and its patterns must fail the gate-level check
atpg-misread: $(ATPG_ENGINE)
	@test -n "$(ATPG_MISREAD)" || { echo "atpg-misread: FAIL, no ATPG_MISREAD"; exit 1; }
	@echo "atpg-misread: $(ATPG_MISREAD)"
	@set -o pipefail; $(ATPG_RUN) --out $(ATPG_BUILD) | tee $(ATPG_BUILD)/atpg.log \
		| grep --line-buffered -v -E "engine: (random block|test generation)"

# Unit tests on small circuits, then the planted case, whose damage must show in the fault comparison
ATPG_UNIT_OUT := build/atpg_unit
ATPG_UNIT_THREADS ?= 2
ATPG_UNIT_PLANTED ?= ties
ATPG_UNIT_ENGINE_ARGS = --engine $(ATPG_ENGINE)
ATPG_UNIT_RUN = python3 atpg/unit_tests.py --threads $(ATPG_UNIT_THREADS) --engine-args "$(ATPG_UNIT_ENGINE_ARGS)"

atpg-unit: $(ATPG_ENGINE)
	$(ATPG_UNIT_RUN) --out $(ATPG_UNIT_OUT)
	$(ATPG_UNIT_RUN) --out $(ATPG_UNIT_OUT)/planted --expect-fail $(ATPG_UNIT_PLANTED)
