# Equivalence of a netlist of the flow with the RTL, included by the Makefile

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_HINTS := $(BUILD)/synth/hints
EQUIV_OUTPUTS := scan_out

# The SS views that synthesis reads, SRAMs last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram7_256x32.lib
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# The final netlist is written with the GDS
$(RESULTS)/6_final.v: $(RESULTS)/6_final.gds

# eqcheck refuses a path through a symbolic link (build/ may be one) and inputs in its own
# folder, so it runs in the real folder with everything it reads copied into inputs/.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(NETLIST)
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "no hints in $(EQUIV_HINTS): run make synth"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(GATESYN) ref --top salu $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_OUTPUTS)) \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/inputs/reference.found \
		-o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	scripts/drop_outputs $(EQUIV_NETLIST) salu $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_OUTPUTS)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/inputs/hints
	sed -e "s|@LIBRARIES@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) || exit 1; start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 20 run.log; echo "eqcheck exit $$status after $$(($$(date +%s) - start)) s"; exit $$status
