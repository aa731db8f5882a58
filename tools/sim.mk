# Testbench of salu: the Verilator build and its twelve runs, and a short run in Poppy. The build
# here adds the white-box probes of tb/salu_tb_probes.sv, which the sign-off bench leaves out.
# Included by the Makefile; paths are relative to the repository root.

BENCH_BUILD := build/tb
BENCH_TOP := salu_tb
BENCH_FILES := model/salu_model_pkg.sv tb/salu_tb_pkg.sv tb/salu_tb_sched.sv tb/salu_tb_lanes.sv tb/salu_tb_probes.sv \
	tb/salu_tb_axi.sv tb/salu_tb_tap.sv tb/salu_tb_check.sv tb/salu_tb_tests.sv tb/salu_tb.sv
BENCH_DESIGN := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.v))
BENCH_PERIOD_NS := 0.7407
BENCH_RUNS := test=workload test=masks test=conflicts test=uniform test=backpressure \
	test=resets,verilator+rand+reset+2,verilator+seed+5 \
	test=bist test=tap,sram_fault=g_group[2].u_group.g_bank[1].u_sram.g_256x128.u_ram,sram_fault_row=250,sram_fault_bit=77,sram_fault_stuck=1 \
	test=axi test=scan,verilator+rand+reset+2,verilator+seed+6 \
	test=random,seed=1 test=random,seed=2
BENCH_EXE := $(BENCH_BUILD)/verilator/$(BENCH_TOP)
BENCH_THREADS ?= 4

POPPY ?= poppy
POPPY_RUN ?= test=uniform

.PHONY: bench bench-build bench-run bench-poppy

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_FILES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) --x-initial unique \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) \
		$(BENCH_FILES) $(BENCH_DESIGN) > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| { grep -A3 '%Error' $(BENCH_BUILD)/verilator.log | head -40; exit 1; }

# A run passes when its last BENCH line says BENCH PASS. Each log stays in build/tb/logs.
bench: $(BENCH_EXE)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/logs/$$(echo $$run | tr '=,' '-_').log; \
		start=$$(date +%s%N); \
		$(BENCH_EXE) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		result=$$(grep '^BENCH' $$log | tail -1 | cut -c1-10); \
		printf '%-22s %-10s %6d ms\n' $$run "$${result:-NO RESULT}" $$millis; \
		[ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# One run, for example: make bench-run RUN=test=random,seed=7
bench-run: $(BENCH_EXE)
	$(BENCH_EXE) $$(echo +$(RUN) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)

# The same bench in the four-state simulator, one run
bench-poppy:
	@mkdir -p $(BENCH_BUILD)/poppy
	$(POPPY) sim $(BENCH_FILES) $(BENCH_DESIGN) --top $(BENCH_TOP) --timescale 1ns/1ps \
		--build-threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy \
		$$(echo +$(POPPY_RUN) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
		| tee $(BENCH_BUILD)/poppy/run.log | grep -v '^- '
	@tail -1 $(BENCH_BUILD)/poppy/run.log | grep -q '^BENCH PASS'
