# salu: synthesis and layout up to placement

BUILD := build/salu
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NETLIST := $(BUILD)/synth/salu.v
RESULTS := $(BUILD)/results/asap7/salu/base
STAMPS := $(BUILD)/stamps

SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) flow/config.mk tools/flow.mk flow/columns.tcl flow/floorplan.tcl \
	flow/pins.tcl flow/scan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.def $(SDC_FILES) flow/config.mk tools/flow.mk flow/scan.tcl flow/scan_stitch.tcl

include tools/flow.mk

.PHONY: synth floorplan place check ir FORCE
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
ir: $(BUILD)/ir_estimate.log

check: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	scripts/check_floorplan $^ flow/config.mk

# Each stage is redone when the content of its inputs changes. Its stamp in build/salu/stamps
# holds their checksums and is rewritten only when they change, so its time tells make.
$(STAMPS)/synth: FORCE
$(STAMPS)/floorplan: $(NETLIST) FORCE
$(STAMPS)/place: $(RESULTS)/2_floorplan.def FORCE
$(STAMPS)/%:
	@mkdir -p $(@D)
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE)
	cat $(BUILD)/synth/summary.txt

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan
	$(ORFS) clean_synth clean_floorplan > /dev/null
	$(ORFS) synth > $(BUILD)/floorplan.log 2>&1
	$(ORFS) do-floorplan >> $(BUILD)/floorplan.log 2>&1
	$(call EXPORT_DEF,$(RESULTS)/2_floorplan.odb,$@)

$(RESULTS)/3_place.def: $(STAMPS)/place
	$(ORFS) do-place > $(BUILD)/place.log 2>&1
	$(call EXPORT_DEF,$(RESULTS)/3_place.odb,$@)

$(BUILD)/ir_estimate.log: $(RESULTS)/3_place.def flow/ir_estimate.tcl
	$(ORFS) run RUN_SCRIPT=flow/ir_estimate.tcl > $@ 2>&1
