# Scan shift and unknown-output simulations in Poppy, included by the Makefile

POPPY ?= poppy
SCAN_SIM_BUILD := build/scanflush
SCAN_SIM_THREADS ?= 3
SCAN_SIM_TIMEOUT_S ?= 600
SCAN_SIM_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_FLUSH_CYCLES ?= 5400

SCAN_SIM_GATES = $(POPPY) sim -nospecify --timescale 1ns/1ps --build-threads $(SCAN_SIM_THREADS) \
	--threads $(SCAN_SIM_THREADS) -v $(SCAN_SIM_CELLS) $(addprefix -v ,$(SIM_MODELS))
SCAN_SIM_RTL = $(POPPY) sim --timescale 1ns/1ps --build-threads $(SCAN_SIM_THREADS) --threads $(SCAN_SIM_THREADS)

XCHECK_RTL_MODELS := $(SIM_MODELS)

SCAN_SIM_CELLS := $(CELL_MODELS)

$(BUILD)/scan_chains.txt: $(RESULTS)/6_final.gds scripts/check_scan
	scripts/check_scan $(RESULTS)/6_final.def $@

.PHONY: scan-flush scan-flush-bad xcheck xcheck-bad

# Shift, then compare with the chain definitions. A run that stops early leaves a dump without
# its last line, which the comparison fails.
SCAN_FLUSH_DUMP := $(SCAN_SIM_BUILD)/shift/shift.txt
define SCAN_FLUSH_RUN
	@mkdir -p $(dir $(SCAN_FLUSH_DUMP))
	@rm -f $(SCAN_FLUSH_DUMP)
	@start=$$(date +%s); \
	timeout $(SCAN_SIM_TIMEOUT_S) $(SCAN_SIM_GATES) tb/salu_scan_flush_tb.sv $(SCAN_SIM_NETLIST) \
		--top salu_scan_flush_tb --cache $(SCAN_SIM_BUILD)/shift/cache \
		+cycles=$(SCAN_FLUSH_CYCLES) +dump=$(SCAN_FLUSH_DUMP) > $(SCAN_SIM_BUILD)/shift/run.log 2>&1; \
	status=$$?; echo "shift of $(SCAN_SIM_NETLIST): exit $$status after $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then \
		tail -5 $(SCAN_SIM_BUILD)/shift/run.log; \
		echo "scan-flush FAIL: the shift simulation ended with exit $$status"; \
		exit 1; \
	fi
endef

scan-flush: $(SCAN_SIM_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_CELLS) tb/salu_scan_flush_tb.sv
	$(SCAN_FLUSH_RUN)
	scripts/check_scan_flush $(SCAN_CHAINS) $(SCAN_FLUSH_DUMP)

# The same shift against definitions in which chain 5 is one flop too long; this must fail.
scan-flush-bad: $(SCAN_SIM_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_CELLS) tb/salu_scan_flush_tb.sv
	$(SCAN_FLUSH_RUN)
	awk -f tests/cases/scan_chains_long_chain.awk $(SCAN_CHAINS) > $(SCAN_SIM_BUILD)/shift/bad_chains.txt
	scripts/check_scan_flush $(SCAN_SIM_BUILD)/shift/bad_chains.txt $(SCAN_FLUSH_DUMP)

# Resets, idle, register reads, two lane instructions and an IDCODE shift, on the RTL and on the
# netlist. A run without its own result line fails. The argument is the reset sequence.
define XCHECK_RUN
	@mkdir -p $(SCAN_SIM_BUILD)/xcheck
	@failed=""; \
	for design in rtl netlist; do \
		log=$(SCAN_SIM_BUILD)/xcheck/$$design.log; \
		start=$$(date +%s); \
		if [ $$design = rtl ]; then \
			timeout $(SCAN_SIM_TIMEOUT_S) $(SCAN_SIM_RTL) tb/salu_xcheck_tb.sv $(1) $(RTL_FILES) $(XCHECK_RTL_MODELS) \
				--top salu_xcheck_tb --cache $(SCAN_SIM_BUILD)/xcheck/cache_rtl +label=rtl > $$log 2>&1; \
		else \
			timeout $(SCAN_SIM_TIMEOUT_S) $(SCAN_SIM_GATES) tb/salu_xcheck_tb.sv $(1) $(SCAN_SIM_NETLIST) \
				--top salu_xcheck_tb --cache $(SCAN_SIM_BUILD)/xcheck/cache_netlist +label=netlist > $$log 2>&1; \
		fi; \
		status=$$?; \
		grep "^xcheck $$design: " $$log | head -20; \
		result=$$(grep "^xcheck \(PASS\|FAIL\) $$design:" $$log | tail -1); \
		if [ -z "$$result" ] || [ $$status -ne 0 ]; then \
			tail -5 $$log; \
			result="xcheck FAIL $$design: simulation ended with exit $$status"; \
		fi; \
		echo "$$result ($$(($$(date +%s) - start)) s)"; \
		case "$$result" in "xcheck PASS"*) ;; *) failed="$$failed $$design";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "xcheck FAIL:$$failed"; exit 1; fi; \
	echo "xcheck PASS: rtl and netlist"
endef

XCHECK_INPUTS = $(SCAN_SIM_NETLIST) $(SCAN_SIM_CELLS) tb/salu_xcheck_tb.sv $(RTL_FILES) $(XCHECK_RTL_MODELS)

xcheck: $(XCHECK_INPUTS) tb/salu_xcheck_resets.sv
	$(call XCHECK_RUN,tb/salu_xcheck_resets.sv)

# The same check with a reset sequence that never asserts rst_n; this must fail.
xcheck-bad: $(XCHECK_INPUTS) tests/cases/xcheck_no_core_reset.sv
	$(call XCHECK_RUN,tests/cases/xcheck_no_core_reset.sv)
