# Memory BIST through the TAP in Poppy, on the final netlist or the RTL, with planted SRAM faults.
# Included by the Makefile; paths are relative to the repository root.

BIST_BUILD := build/bistfault
BIST_NETLIST ?= build/salu/results/asap7/salu/base/6_final.v
BIST_CASES ?= tb/salu_bist_faults.txt
BIST_BAD_CASES := tests/cases/bist_faults_wrong_macro.txt
BIST_THREADS ?= 3
BIST_MACROS := $(SIM_MODELS)
BIST_CELLS := $(CELL_MODELS)
POPPY ?= poppy

BIST_POPPY = $(POPPY) sim tb/salu_bist_tb.sv --top salu_bist_tb --timescale 1ns/1ps \
	--threads $(BIST_THREADS) --build-threads $(BIST_THREADS)
BIST_NETLIST_RUN = $(BIST_POPPY) -nospecify $(BIST_NETLIST) $(BIST_MACROS) $(BIST_CELLS) \
	--cache $(BIST_BUILD)/netlist/cache
BIST_RTL_RUN = $(BIST_POPPY) $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.v)) \
	--cache $(BIST_BUILD)/rtl/cache

.PHONY: bist-netlist bist-netlist-bad bist-rtl

# The default netlist comes from the flow's final stage
build/salu/results/asap7/salu/base/6_final.v: build/salu/results/asap7/salu/base/6_final.gds ;

bist-netlist: $(BIST_NETLIST) $(BIST_CELLS)
	scripts/check_bist_faults $(BIST_CASES) --logs $(BIST_BUILD)/netlist --run "$(BIST_NETLIST_RUN)"

# Must end in bist_faults FAIL: the case expects the wrong macro
bist-netlist-bad: $(BIST_NETLIST) $(BIST_CELLS)
	scripts/check_bist_faults $(BIST_BAD_CASES) --logs $(BIST_BUILD)/netlist_bad --run "$(BIST_NETLIST_RUN)"

bist-rtl:
	scripts/check_bist_faults $(BIST_CASES) --logs $(BIST_BUILD)/rtl --run "$(BIST_RTL_RUN)"
