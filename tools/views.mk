# Hand-off views of the routed block, written by laypnr from the final database

VIEWS := $(BUILD)/views
VIEWS_SCRATCH := build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func capture shift bist

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/salu_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/salu_$(corner).lib)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/salu_$(mode).sdc)
VIEWS_FILES := $(VIEWS)/salu.gds $(VIEWS)/salu.v $(VIEWS)/salu.lef $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SDC)

# A laypnr session in the stock flow's setting; $(1) names its log
VIEWS_RUN = $(ORFS) run NUM_CORES=$(VIEWS_THREADS) RUN_LOG_NAME_STEM=views_$(1) \
	VIEWS_DIR=$(VIEWS) VIEWS_SCRATCH=$(VIEWS_SCRATCH) VIEWS_CORNERS='$(VIEWS_CORNERS)'

$(VIEWS)/salu.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/salu.v: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

$(VIEWS)/salu.lef: $(RESULTS)/6_final.gds flow/views_lef.tcl
	@mkdir -p $(@D) $(VIEWS_SCRATCH)
	$(call VIEWS_RUN,lef) RUN_SCRIPT=flow/views_lef.tcl > $(VIEWS_SCRATCH)/lef.log 2>&1
	grep "^salu.lef" $(VIEWS_SCRATCH)/lef.log

$(VIEWS_SPEF) &: $(RESULTS)/6_final.gds flow/views_spef.tcl
	@mkdir -p $(VIEWS) $(VIEWS_SCRATCH)
	$(call VIEWS_RUN,spef) RUN_SCRIPT=flow/views_spef.tcl > $(VIEWS_SCRATCH)/spef.log 2>&1

$(VIEWS_SDC): $(VIEWS)/salu_%.sdc: constraints/%.sdc $(SDC_FILES) $(VIEWS_SPEF) flow/views_sdc.tcl
	$(call VIEWS_RUN,sdc_$*) RUN_SCRIPT=flow/views_sdc.tcl VIEWS_MODE=$* > $(VIEWS_SCRATCH)/sdc_$*.log 2>&1

# The timing views come from the functional mode without its driving cells, which
# write_timing_model would otherwise count into every arc.
VIEWS_MODEL_SDC := $(VIEWS_SCRATCH)/salu_func_model.sdc

$(VIEWS_MODEL_SDC): $(VIEWS)/salu_func.sdc
	grep -v "^set_driving_cell" $< > $@

$(VIEWS_LIBERTY): $(VIEWS)/salu_%.lib: $(VIEWS)/salu_%.spef $(VIEWS_MODEL_SDC) flow/views_liberty.tcl
	$(call VIEWS_RUN,liberty_$*) RUN_SCRIPT=flow/views_liberty.tcl VIEWS_CORNER=$* \
		VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) > $(VIEWS_SCRATCH)/liberty_$*.log 2>&1

# Checks of the views against the netlist. The SDC is loaded at the typical corner.
VIEWS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_CHECK_LIBS := $(sort $(wildcard $(VIEWS_LIB_DIR)/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)) \
	$(VIEWS_LIB_DIR)/fakeram_256x128.lib $(VIEWS_LIB_DIR)/fakeram7_256x32.lib

# The timing views carry no arcs for scan_en and scan_mode, which the functional mode holds at 0,
# nor for scan_in, which it sets false. Bit 0 of axi_bresp and axi_rresp is tied low, because
# the block answers OKAY or SLVERR only.
VIEWS_UNTIMED := scan_en scan_mode scan_in[*] axi_bresp[0] axi_rresp[0]

VIEWS_CHECK = scripts/check_views $(VIEWS)/salu.v --sta-libs '$(VIEWS_CHECK_LIBS)' \
	$(foreach port,$(VIEWS_UNTIMED),--untimed '$(port)')

.PHONY: views views-cases

# Each session takes VIEWS_THREADS, so the views are made one at a time, also under make -j.
.NOTPARALLEL: views views-cases

views: $(VIEWS_FILES)
	$(VIEWS_CHECK) --lef $(VIEWS)/salu.lef \
		$(addprefix --liberty ,$(VIEWS_LIBERTY)) \
		$(addprefix --spef ,$(VIEWS_SPEF)) $(addprefix --sdc ,$(VIEWS_SDC))

# Bad views made from the good ones, each of which must fail its own check
VIEWS_CASES := $(VIEWS_SCRATCH)/cases

define VIEWS_CASE
	awk -f tests/cases/views/$(1).awk $(2) > $(VIEWS_CASES)/$(notdir $(2))
	@if $(VIEWS_CHECK) $(3) $(VIEWS_CASES)/$(notdir $(2)) > $(VIEWS_CASES)/$(1).log 2>&1; then \
		echo "$(1): the check passed"; echo $(1) >> $(VIEWS_CASES)/passed; \
	else \
		grep FAIL $(VIEWS_CASES)/$(1).log; \
	fi
endef

views-cases: $(VIEWS_FILES)
	@rm -rf $(VIEWS_CASES)
	@mkdir -p $(VIEWS_CASES)
	$(call VIEWS_CASE,lef_missing_pin,$(VIEWS)/salu.lef,--lef)
	$(call VIEWS_CASE,lef_pin_off_edge,$(VIEWS)/salu.lef,--lef)
	$(call VIEWS_CASE,liberty_untimed_input,$(VIEWS)/salu_typical.lib,--liberty)
	$(call VIEWS_CASE,spef_missing_net,$(VIEWS)/salu_typical.spef,--spef)
	$(call VIEWS_CASE,sdc_unknown_port,$(VIEWS)/salu_func.sdc,--sdc)
	@if [ -e $(VIEWS_CASES)/passed ]; then \
		echo "views_cases FAIL: $$(wc -l < $(VIEWS_CASES)/passed) bad views passed their check"; exit 1; \
	else \
		echo "views_cases PASS: every bad view fails its check"; \
	fi
