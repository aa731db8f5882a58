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
# The platform bars every fractional-drive (xp) cell; of those we free only the HB delay cells,
# so that hold repair can pad a path with one cell instead of a string of small buffers.
XP_FAMILIES := A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 AOI321 AOI322 \
	AOI33 AOI331 AOI332 AOI333 HA INV MAJI NAND2 NAND3 NAND4 NAND5 NOR2 NOR3 NOR4 NOR5 O2A1O1I \
	OAI21 OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32 OAI321 OAI322 OAI33 OAI331 OAI332 OAI333 \
	XNOR2 XOR2
DONT_USE_CELLS := *x1p*_ASAP7* $(addsuffix xp*_ASAP7*,$(XP_FAMILIES)) SDF* ICG* DFFHQx4* DFFLQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# A stage's database as DEF
EXPORT_DEF = SALU_DB=$(1) SALU_DEF=$(2) $(LAYPNR) -exit -no_init flow/export_def.tcl > $(2).log 2>&1
