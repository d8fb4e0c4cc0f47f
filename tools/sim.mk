# Gate-level simulations of the final netlist

SIM_BUILD ?= build/sim
SIM_SEED ?= 1
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_BUILD)/cells.v
SIM_MACRO := tb/models/fakeregfile_128x64.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
RESET_NETLIST ?= $(FINAL_NETLIST)
MBIST_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAIN_REPORT ?= $(FLOW_BUILD)/scan_chains.txt

# Four states from all X, without timing
SIMULATE := poppy sim -nospecify --threads $(THREADS) --seed $(SIM_SEED)

.PHONY: scan-sim reset-sim mbist-sim mbist-sim-faults

# Cell models for every threshold voltage
$(SIM_CELLS): scripts/sim_cells.py
	python3 scripts/sim_cells.py $(SIM_CELL_DIR) $@

# Chain lengths as stitched
$(SIM_BUILD)/scan_lengths.txt: $(SCAN_CHAIN_REPORT)
	@mkdir -p $(@D)
	awk '$$1 == "chain" && $$3 != "lockup" { count[$$2]++ } END { for (chain in count) print chain, count[chain] }' $< \
		| sort -n > $@

# Run one bench: name, top, netlist, further arguments, run folder if not the name
# The bench must exit 0 and print its PASS line, so a run that stops early fails.
define run_bench
	@mkdir -p $(SIM_BUILD)/$(or $(5),$(1))
	@test -f $(3) || { echo "$(1): FAIL, no netlist $(3)"; exit 1; }
	@printf '%s\n' $(SIM_MACRO) $(SIM_CELLS) $(3) tests/$(1)/$(2).sv > $(SIM_BUILD)/$(or $(5),$(1))/files.f
	@echo "$(1): simulating $(3), seed $(SIM_SEED)"
	@set -o pipefail; start=$$(date +%s); \
	$(SIMULATE) -f $(SIM_BUILD)/$(or $(5),$(1))/files.f --top $(2) $(4) 2>&1 | tee $(SIM_BUILD)/$(or $(5),$(1))/sim.log \
		| grep --line-buffered -E "^($(1):|FATAL|ERROR|error)"; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, log in $(SIM_BUILD)/$(or $(5),$(1))/sim.log"; \
	test $$status -eq 0 && grep -q "^$(1): PASS" $(SIM_BUILD)/$(or $(5),$(1))/sim.log \
		|| { echo "$(1): FAIL"; exit 1; }
endef

scan-sim: $(SIM_CELLS) $(SIM_BUILD)/scan_lengths.txt $(filter $(FINAL_NETLIST),$(SCAN_NETLIST))
	$(call run_bench,scan,xcor_scan_tb,$(SCAN_NETLIST),+scan_lengths=$(SIM_BUILD)/scan_lengths.txt)

reset-sim: $(SIM_CELLS) $(filter $(FINAL_NETLIST),$(RESET_NETLIST))
	$(call run_bench,reset,xcor_reset_tb,$(RESET_NETLIST))

mbist-sim: $(SIM_CELLS) $(filter $(FINAL_NETLIST),$(MBIST_NETLIST))
	$(call run_bench,mbist,xcor_mbist_tb,$(MBIST_NETLIST))

# Memory faults: one for each table, and a coupling fault
# The macro model takes the fault from these plusargs, and the bench expects the named macro's fail bit alone.
MBIST_FAULTS := psn rkey exch coupling
MBIST_FAULT_psn := +fault_macro=u_psn_mem2 +fault_row=0 +fault_bit=0 +fault_value=0
MBIST_FAULT_rkey := +fault_macro=u_rkey_mem1 +fault_row=127 +fault_bit=63
MBIST_FAULT_exch := +fault_macro=u_exch_mem5
MBIST_FAULT_coupling := +fault_macro=u_exch_mem2 +fault_coupling

.PHONY: $(MBIST_FAULTS:%=mbist-fault-%)

mbist-sim-faults: $(MBIST_FAULTS:%=mbist-fault-%)

$(MBIST_FAULTS:%=mbist-fault-%): mbist-fault-%: $(SIM_CELLS) $(filter $(FINAL_NETLIST),$(MBIST_NETLIST))
	$(call run_bench,mbist,xcor_mbist_tb,$(MBIST_NETLIST),$(MBIST_FAULT_$*),mbist_fault_$*)

# Ager storm on the release 1.0 RTL, for the record
# The 1.0 ager takes every free slot whatever the release queue holds, so the
# run is expected to miss the storm's bars. The target fails only when the run
# stops before it prints its figures, and it reports a miss, never a pass.
STORM_1V0_BUILD ?= $(SIM_BUILD)/storm_1v0
STORM_1V0_BENCH := tb/xcor_model.sv tb/xcor_bench.sv tb/xcor_tests.sv tb/xcor_tb.sv

.PHONY: storm-1v0

$(STORM_1V0_BUILD)/obj/bench: $(SIM_CELLS) $(SIM_MACRO) $(RTL_SOURCES) $(STORM_1V0_BENCH)
	@mkdir -p $(@D)
	@echo "storm-1v0: building the bench on rtl/"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
		--Mdir $(@D) --top-module xcor_tb -o bench $(SIM_MACRO) $(SIM_CELLS) $(RTL_SOURCES) $(STORM_1V0_BENCH) \
		> $(STORM_1V0_BUILD)/build.log 2>&1 || { tail -20 $(STORM_1V0_BUILD)/build.log; exit 1; }

storm-1v0: $(STORM_1V0_BUILD)/obj/bench
	@echo "storm-1v0: ager storm on the release 1.0 RTL"
	@$< +verilator+seed+1 +test=ager_storm > $(STORM_1V0_BUILD)/sim.log 2>&1; status=$$?; \
	grep -E "^FIGURE storm|^ERROR|ager storm, .*(accepted in|retired in|ready low)" $(STORM_1V0_BUILD)/sim.log; \
	grep -q "^FIGURE storm_light_idle_permille" $(STORM_1V0_BUILD)/sim.log \
		|| { echo "storm-1v0: FAIL, the run stopped before its figures, log in $(STORM_1V0_BUILD)/sim.log"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "storm-1v0: the 1.0 RTL met the storm's bars, which the specification does not expect"; \
	else echo "storm-1v0: MISS, the 1.0 RTL fails the storm's bars as expected, log in $(STORM_1V0_BUILD)/sim.log"; fi

# Ager storm over seeds 1 to 20, each seed's figures against the release's bars
# STORM_RELEASE=3.1 runs the patched RTL and bench of release 3.1 against its bars, STORM_RELEASE=3.3 those of release
# 3.3 with its dense mix too, and STORM_RELEASE=3.0 the RTL of releases 1.1 to 3.0 with the locked bench against theirs.
STORM_RELEASE ?= 3.1
STORM_FIRST ?= 1
STORM_LAST ?= 20
STORM_JOBS ?= 4
STORM_3.1_RTL = $(R31_RTL_SOURCES)
STORM_3.1_BENCH = $(R31_TB_SOURCES)
STORM_3.1_BARS := --min-milli 1000 --max-low 0
STORM_3.1_NEEDS := r31-rtl r31-tb
STORM_3.3_RTL = $(R33_RTL_SOURCES)
STORM_3.3_BENCH = $(R33_TB_SOURCES)
STORM_3.3_BARS := --min-milli 1000 --max-low 0 --dense
STORM_3.3_NEEDS := r33-rtl r33-tb
STORM_3.0_RTL = $(ECO1_RTL_SOURCES)
STORM_3.0_BENCH := $(STORM_1V0_BENCH)
STORM_3.0_BARS := --min-milli 997 --max-low 2
STORM_3.0_NEEDS := eco1-rtl
STORM_BUILD = $(SIM_BUILD)/storm_$(STORM_RELEASE)

.PHONY: storm-sweep

storm-sweep: $(SIM_CELLS) $(STORM_$(STORM_RELEASE)_NEEDS)
	@test -n "$(STORM_$(STORM_RELEASE)_BARS)" || { echo "storm-sweep: no release $(STORM_RELEASE)"; exit 1; }
	@mkdir -p $(STORM_BUILD)
	@echo "storm-sweep: building the bench of release $(STORM_RELEASE)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
		--Mdir $(STORM_BUILD)/obj --top-module xcor_tb -o bench $(SIM_MACRO) $(SIM_CELLS) $(STORM_$(STORM_RELEASE)_RTL) \
		$(STORM_$(STORM_RELEASE)_BENCH) > $(STORM_BUILD)/build.log 2>&1 || { tail -20 $(STORM_BUILD)/build.log; exit 1; }
	set -o pipefail; python3 scripts/storm_sweep.py $(STORM_BUILD)/obj/bench --first $(STORM_FIRST) --last $(STORM_LAST) \
		--jobs $(STORM_JOBS) --logs $(STORM_BUILD)/logs $(STORM_$(STORM_RELEASE)_BARS) | tee $(STORM_BUILD)/sweep.txt
