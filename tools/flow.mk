# Command lines of the synthesis and layout tools, included by the Makefile.

FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= laypnr
THREADS ?= 8

# Synthesis: gatesyn with tools/synth.tcl
SYNTH_SDC := constraints/implement.sdc
SYNTHESIZE = $(GATESYN) tools/synth.tcl $(BUILD)/synth $(SYNTH_SDC) $(RTL_FILES) > $(BUILD)/synth.log 2>&1

# Layout: the stock flow run by laypnr on gatesyn's netlist. DONT_USE_CELLS goes on the
# command line because the platform's file overwrites it; DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# A stage's database as DEF
EXPORT_DEF = SALU_DB=$(1) SALU_DEF=$(2) $(LAYPNR) -exit -no_init flow/export_def.tcl > $(2).log 2>&1
