# Stuck-at patterns: STIL and gate-level checks on the final netlist

THREADS ?= 8
SIM_SEED ?= 1
ATPG_BUILD ?= build/atpg
ATPG_SIM_BUILD ?= build/atpg_sim
ATPG_PATTERNS ?= $(ATPG_BUILD)/patterns.txt
ATPG_FAULTS ?= $(ATPG_BUILD)/faults.txt
ATPG_CHAINS ?= views/3.1/xcor_scan_chains.txt
ATPG_NETLIST ?= build/3v1/xcor_final.v
ATPG_STIL ?= $(ATPG_SIM_BUILD)/xcor.stil
ATPG_CELLS := $(ATPG_SIM_BUILD)/cells.v
ATPG_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ATPG_MACRO := tb/models/fakeregfile_128x64.v
ATPG_BENCH := tests/atpg/xcor_atpg_tb.sv

# Patterns shifted serially: all, or N for the first and last N with the rest loaded directly
ATPG_SERIAL ?= all
ATPG_FAULT_COUNT ?= 500
ATPG_FAULT_PER_CLASS ?= 20
ATPG_FAULT_SEED ?= 1
ATPG_REPORT_LIMIT ?= 20

# Runs at once within THREADS
# A run of ATPG_SIM_THREADS threads keeps one more thread of the simulator busy for about a third of the time, so
# three runs of one thread fill four threads.
ATPG_SIM_THREADS ?= 1
ATPG_JOBS ?= $(shell echo $$(( $(THREADS) * 3 / (4 * $(ATPG_SIM_THREADS)) > 0 ? $(THREADS) * 3 / (4 * $(ATPG_SIM_THREADS)) : 1 )))

# Four states without timing; the pattern check starts from all X
ATPG_SIMULATE := poppy sim -nospecify --threads $(ATPG_SIM_THREADS) --build-threads $(ATPG_SIM_THREADS) \
	--seed $(SIM_SEED) --cache $(ATPG_SIM_BUILD)/cache -f {files} --top xcor_atpg_tb {plusargs}

# Fault runs start every flop and latch at a seeded random value, so that a cell which a fault keeps from ever being
# clocked holds a level as in silicon and fails the chain test instead of staying unknown.
ATPG_SIMULATE_FAULTS := poppy sim -nospecify --threads $(ATPG_SIM_THREADS) --build-threads $(ATPG_SIM_THREADS) \
	--seed $(SIM_SEED) -initreg random:$(ATPG_FAULT_SEED) --cache $(ATPG_SIM_BUILD)/cache -f {files} \
	--top xcor_atpg_tb {plusargs}

ATPG_VALIDATE = python3 atpg/validate.py --stil $(ATPG_STIL) --netlist $(ATPG_NETLIST) --cells $(ATPG_CELLS) \
	--macro $(ATPG_MACRO) --bench $(ATPG_BENCH) --jobs $(ATPG_JOBS) --report-limit $(ATPG_REPORT_LIMIT)

.PHONY: atpg-stil atpg-sim atpg-faults

atpg-stil: $(ATPG_STIL)

# CHECK_ONLY=1 plays the STIL as it stands, so that a damaged copy is not written again
$(ATPG_STIL): $(if $(CHECK_ONLY),,$(ATPG_PATTERNS) $(ATPG_CHAINS) atpg/stil.py)
	@test -f $(ATPG_PATTERNS) || { echo "atpg-stil: FAIL, no pattern file $(ATPG_PATTERNS)"; exit 1; }
	python3 atpg/stil.py --patterns $(ATPG_PATTERNS) --chains $(ATPG_CHAINS) --out $@

$(ATPG_CELLS): scripts/sim_cells.py
	python3 scripts/sim_cells.py $(ATPG_CELL_DIR) $@

atpg-sim: $(ATPG_STIL) $(ATPG_CELLS)
	@test -f $(ATPG_NETLIST) || { echo "atpg-sim: FAIL, no netlist $(ATPG_NETLIST)"; exit 1; }
	@mkdir -p $(ATPG_SIM_BUILD)
	@echo "atpg-sim: $(ATPG_STIL) on $(ATPG_NETLIST), $(ATPG_JOBS) runs of $(ATPG_SIM_THREADS) threads"
	@set -o pipefail; start=$$(date +%s); \
	$(ATPG_VALIDATE) --simulate '$(ATPG_SIMULATE)' --out $(ATPG_SIM_BUILD)/patterns --serial $(ATPG_SERIAL) \
		patterns | tee $(ATPG_SIM_BUILD)/patterns.log; status=$$?; \
	echo "atpg-sim: $$(( $$(date +%s) - start )) s, log in $(ATPG_SIM_BUILD)/patterns.log"; \
	test $$status -eq 0 || { echo "atpg-sim: FAIL"; exit 1; }

atpg-faults: $(ATPG_STIL) $(ATPG_CELLS)
	@test -f $(ATPG_NETLIST) || { echo "atpg-faults: FAIL, no netlist $(ATPG_NETLIST)"; exit 1; }
	@test -f $(ATPG_FAULTS) || { echo "atpg-faults: FAIL, no fault file $(ATPG_FAULTS)"; exit 1; }
	@mkdir -p $(ATPG_SIM_BUILD)
	@echo "atpg-faults: $(ATPG_FAULT_COUNT) faults of $(ATPG_FAULTS), seed $(ATPG_FAULT_SEED), $(ATPG_JOBS) runs at once"
	@set -o pipefail; start=$$(date +%s); \
	$(ATPG_VALIDATE) --simulate '$(ATPG_SIMULATE_FAULTS)' --out $(ATPG_SIM_BUILD)/faults --faults $(ATPG_FAULTS) \
		--count $(ATPG_FAULT_COUNT) --per-class $(ATPG_FAULT_PER_CLASS) --seed $(ATPG_FAULT_SEED) faults \
		| tee $(ATPG_SIM_BUILD)/faults.log; status=$$?; \
	echo "atpg-faults: $$(( $$(date +%s) - start )) s, log in $(ATPG_SIM_BUILD)/faults.log"; \
	test $$status -eq 0 || { echo "atpg-faults: FAIL"; exit 1; }
