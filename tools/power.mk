# Idle and full-load power of the routed netlist, with activity from Poppy and power from laypnr.
# Included by the Makefile after flow.mk and sim.mk, whose tools, bench files and period it uses.

POWER_BUILD := build/idle
POWER_RESULTS ?= build/salu/results/asap7/salu/base
POWER_NETLIST ?= $(POWER_RESULTS)/6_final.v
POWER_SPEF ?= $(POWER_RESULTS)/6_final.spef
POWER_SDC ?= constraints/func.sdc
POWER_THREADS ?= 4

# Typical corner with LVT and SLVT as placed. The SRAM views only link the macros, whose power is
# left out.
POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS := $(sort $(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* \
	$(POWER_LIB_DIR)/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)) \
	$(POWER_LIB_DIR)/fakeram_256x128.lib $(POWER_LIB_DIR)/fakeram7_256x32.lib

# A clean tree builds the layout first
ifeq ($(POWER_RESULTS),$(RESULTS))
$(POWER_NETLIST) $(POWER_SPEF): $(RESULTS)/6_final.gds
endif

POWER_SIM_MODELS := $(SIM_MODELS)
POWER_CELLS := $(CELL_MODELS)

# Bench test behind each run, and its models where they differ from sim/
POWER_TEST_workload := workload
POWER_TEST_idle := idle
POWER_TEST_open_gates := idle
POWER_MODELS_open_gates := $(filter-out sim/ICGx1_ASAP7_75t_L.v,$(POWER_SIM_MODELS)) \
	tests/cases/idle_power/open_clock_gate.v

POWER_SIMULATE = $(POPPY) sim $(BENCH_FILES) $(POWER_NETLIST) $(POWER_CELLS) \
	$(or $(POWER_MODELS_$*),$(POWER_SIM_MODELS)) --top $(BENCH_TOP) --timescale 1ns/1ps -nospecify \
	--build-threads $(POWER_THREADS) --threads $(POWER_THREADS) --cache $(POWER_BUILD)/cache \
	+test=$(POWER_TEST_$*) +period_ns=$(BENCH_PERIOD_NS)

# Each step leaves its output only when it worked and otherwise says why, so that the check
# runs to its verdict and fails on the missing file.

# The whole test on the netlist, for its window and its verdict
$(POWER_BUILD)/workload/bench.log $(POWER_BUILD)/idle/bench.log: $(POWER_BUILD)/%/bench.log: \
		$(BENCH_FILES) $(POWER_NETLIST) $(POWER_CELLS) $(POWER_SIM_MODELS)
	@mkdir -p $(@D)
	@echo "simulating $* on the netlist"
	@$(POWER_SIMULATE) > $@.new 2>&1 && mv $@.new $@ || echo "simulation of $* failed, see $@.new"

# The bad cases take the window of the idle run
$(POWER_BUILD)/open_gates/bench.log $(POWER_BUILD)/clock_ports_only/bench.log: $(POWER_BUILD)/idle/bench.log
	@mkdir -p $(@D)
	@cp $< $@ 2>/dev/null || echo "no idle window for $@"

# Activity over the window alone. The run is stopped at the window's end, so a good run ends on
# the time-out.
$(POWER_BUILD)/%/activity.saif: $(POWER_BUILD)/%/bench.log
	@echo "recording the $* window"
	@start=$$(sed -n 's/^FIGURE $(POWER_TEST_$*)_start_ns //p' $< | awk '{ printf "%d", $$1 * 1000 + 0.5 }'); \
	end=$$(sed -n 's/^FIGURE $(POWER_TEST_$*)_end_ns //p' $< | awk '{ printf "%d", $$1 * 1000 + 0.5 }'); \
	rm -f $@ $(@D)/activity.status; \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "no window in $<"; exit 0; fi; \
	$(POWER_SIMULATE) --activity $@.new --activity-scope $(BENCH_TOP).dut --activity-from $$start -timeout $$end \
		--status $(@D)/activity.status --status-ended > $(@D)/activity.log 2>&1; \
	if sed -n 2p $(@D)/activity.status 2>/dev/null | grep -q '^timeout '; then mv $@.new $@; \
	else echo "activity run of $* ended before the window did, see $(@D)/activity.log"; fi

$(POWER_BUILD)/clock_ports_only/activity.saif: tests/cases/idle_power/clock_ports_only.saif \
		$(POWER_BUILD)/clock_ports_only/bench.log
	cp $< $@

# Power of one window
$(POWER_BUILD)/%/power/cells.tsv: $(POWER_BUILD)/%/activity.saif scripts/power.tcl $(POWER_NETLIST) \
		$(POWER_SPEF) $(SDC_FILES)
	@rm -rf $(@D)
	@echo "power of the $* window"
	@POWER_LIBS='$(POWER_LIBS)' POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=salu POWER_SPEF=$(POWER_SPEF) \
		POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$< POWER_SCOPE=$(BENCH_TOP)/dut POWER_OUT=$(@D) \
		$(LAYPNR) -exit -no_init -threads $(POWER_THREADS) scripts/power.tcl > $(@D).log 2>&1 \
		|| { echo "power of $* failed, see $(@D).log"; rm -f $(@D)/*; }

# The idle test on the RTL with a retire report forced into its window, which must fail
$(POWER_BUILD)/retire_in_window.log: $(BENCH_FILES) $(BENCH_DESIGN) tests/cases/idle_power/retire_in_window.sv
	@mkdir -p $(@D)
	@-$(POPPY) sim $(BENCH_FILES) $(BENCH_DESIGN) tests/cases/idle_power/retire_in_window.sv \
		--top $(BENCH_TOP) --top idle_retire_pulse --timescale 1ns/1ps --build-threads $(POWER_THREADS) \
		--cache $(POWER_BUILD)/cache +test=idle +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1

# Everything that the check reads, named so that make keeps it
POWER_FILES = $(foreach run,$(1),$(addprefix $(POWER_BUILD)/$(run)/,bench.log activity.saif power/cells.tsv))

.PHONY: idle-power idle-power-open-gates idle-power-clock-ports idle-power-cases

idle-power: $(call POWER_FILES,workload idle)
	@-scripts/power_breakdown $(POWER_NETLIST) $(POWER_BUILD)/idle/power $(POWER_BUILD)/idle/activity.saif \
		| tee $(POWER_BUILD)/idle_breakdown.txt
	@echo
	@scripts/check_idle_power $(POWER_NETLIST) $(POWER_BUILD)/workload $(POWER_BUILD)/idle

# Bad inputs, each shown on its own
idle-power-open-gates: $(call POWER_FILES,workload open_gates)
	@scripts/check_idle_power $(POWER_NETLIST) $(POWER_BUILD)/workload $(POWER_BUILD)/open_gates

idle-power-clock-ports: $(call POWER_FILES,workload clock_ports_only)
	@scripts/check_idle_power $(POWER_NETLIST) $(POWER_BUILD)/workload $(POWER_BUILD)/clock_ports_only

# Every bad input must fail for its own reason: the open gates on the ratio, the clock ports on
# activity that did not load, the forced retire report in the bench
POWER_CASES := open_gates:ratio clock_ports_only:did.not.load

idle-power-cases: $(call POWER_FILES,workload open_gates clock_ports_only) $(POWER_BUILD)/retire_in_window.log
	@failed=0; \
	for case in $(POWER_CASES); do \
		run=$${case%%:*}; reason=$${case#*:}; \
		scripts/check_idle_power $(POWER_NETLIST) $(POWER_BUILD)/workload $(POWER_BUILD)/$$run \
			> $(POWER_BUILD)/$$run.check 2>&1; \
		verdict=$$(tail -1 $(POWER_BUILD)/$$run.check); \
		echo "$$run: $$verdict"; \
		echo "$$verdict" | grep -q "^idle_power FAIL: .*$$reason" || failed=$$((failed + 1)); \
	done; \
	verdict=$$(grep '^BENCH' $(POWER_BUILD)/retire_in_window.log | tail -1); \
	echo "retire_in_window: $$verdict"; \
	grep -q 'retire reports in the idle window' $(POWER_BUILD)/retire_in_window.log \
		&& echo "$$verdict" | grep -q '^BENCH FAIL' || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "idle_power_cases PASS: every bad input gives FAIL"; \
	else echo "idle_power_cases FAIL: $$failed bad inputs did not fail as expected"; exit 1; fi
