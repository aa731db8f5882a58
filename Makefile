# salu: synthesis and layout

BUILD := build/salu
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NETLIST := $(BUILD)/synth/salu.v
RESULTS := $(BUILD)/results/asap7/salu/base
REPORTS := $(BUILD)/reports/asap7/salu/base
STAMPS := $(BUILD)/stamps
PYTHON_EXE ?= python3

SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) flow/config.mk tools/flow.mk flow/columns.tcl flow/floorplan.tcl \
	flow/pins.tcl flow/scan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.def $(SDC_FILES) flow/config.mk tools/flow.mk flow/place_screens.tcl \
	flow/port_buffers.tcl flow/scan.tcl flow/screens_off.tcl \
	flow/scan_stitch.tcl
CTS_INPUTS = $(RESULTS)/3_place.def $(SDC_FILES) flow/config.mk tools/flow.mk flow/clock_tree.tcl flow/clock_repair.tcl
GRT_INPUTS = $(RESULTS)/4_cts.def flow/config.mk tools/flow.mk flow/route_check.tcl
ROUTE_INPUTS = $(RESULTS)/5_1_grt.def $(RESULTS)/route.guide flow/config.mk tools/flow.mk flow/route_repair.tcl
ECO_INPUTS = $(RESULTS)/5_route_pre_eco.def flow/config.mk tools/flow.mk flow/eco.tcl
FINAL_INPUTS = $(RESULTS)/5_route.def flow/config.mk tools/flow.mk flow/final_report.tcl flow/final_timing.tcl

# Simulation models of the netlist's cells: the kit's RVT models renamed for LVT and SLVT, beside
# the own models in sim/
SIM_MODELS := $(sort $(wildcard sim/*.v))
CELL_MODELS := $(BUILD)/cells/asap7_cells.v

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/scan_sim.mk
include tools/bist_sim.mk
include tools/power.mk
include tools/views.mk

$(CELL_MODELS): scripts/cell_models $(SIM_MODELS)
	@mkdir -p $(@D)
	scripts/cell_models $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@ $(SIM_MODELS)

.PHONY: synth floorplan place cts grt route eco final picture check ir clocks cells scan ports fault-coverage checks-cases signoff release FORCE
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.def
grt: $(RESULTS)/5_1_grt.def
route: $(RESULTS)/5_route_pre_eco.def
eco: $(RESULTS)/5_route.def
final: $(RESULTS)/6_final.gds
picture: $(BUILD)/layout.png
ir: $(BUILD)/ir_estimate.log

check: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	scripts/check_floorplan $^ flow/config.mk

# Each stage is redone when the content of its inputs changes. Its stamp in build/salu/stamps
# holds their checksums and is rewritten only when they change, so its time tells make.
$(STAMPS)/synth: FORCE
$(STAMPS)/floorplan: $(NETLIST) FORCE
$(STAMPS)/place: $(RESULTS)/2_floorplan.def FORCE
$(STAMPS)/cts: $(RESULTS)/3_place.def FORCE
$(STAMPS)/grt: $(RESULTS)/4_cts.def FORCE
$(STAMPS)/route: $(RESULTS)/5_1_grt.def FORCE
$(STAMPS)/eco: $(RESULTS)/5_route_pre_eco.def FORCE
$(STAMPS)/final: $(RESULTS)/5_route.def FORCE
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

$(RESULTS)/4_cts.def: $(STAMPS)/cts
	$(ORFS) do-cts > $(BUILD)/cts.log 2>&1
	$(call EXPORT_DEF,$(RESULTS)/4_cts.odb,$@)

# Global routing stops short of detailed routing, so that the congestion map can be read first.
$(RESULTS)/5_1_grt.def: $(STAMPS)/grt
	$(ORFS) do-grt > $(BUILD)/grt.log 2>&1
	$(call EXPORT_DEF,$(RESULTS)/5_1_grt.odb,$@)
	$(PYTHON_EXE) flow/congestion_map.py $@ $(REPORTS)/5_global_route_congestion.rpt $(BUILD)/congestion.png
	grep "^salu route" $(BUILD)/grt.log

# The routed database goes to the ECO stage, which writes 5_route.odb for the final stage.
$(RESULTS)/5_route_pre_eco.def: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route.log 2>&1
	mv $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	mv $(RESULTS)/5_route.sdc $(RESULTS)/5_route_pre_eco.sdc
	$(call EXPORT_DEF,$(RESULTS)/5_route_pre_eco.odb,$@)

# Setup, hold and limits repaired on extracted parasitics at both corners, and only the touched
# nets routed again. The summary goes to 5_4_eco.rpt in the reports.
$(RESULTS)/5_route.def: $(STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(BUILD)/eco.log 2>&1
	$(call EXPORT_DEF,$(RESULTS)/5_route.odb,$@)
	grep "^salu eco" $(BUILD)/eco.log

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish > $(BUILD)/final.log 2>&1
	$(ORFS) do-gds >> $(BUILD)/final.log 2>&1
	grep "^salu final" $(BUILD)/final.log

$(BUILD)/layout.png: $(RESULTS)/6_final.gds flow/layout_picture.tcl
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/layout_picture.tcl > $@.log 2>&1

# The placement picture and the timing reports below read the layout as it stands and never
# rebuild it, so that BUILD can name a frozen copy.
.PHONY: placement-picture hold-classes paths
placement-picture: $(BUILD)/placement.png
$(BUILD)/placement.png: $(RESULTS)/6_final.def flow/placement_picture.tcl
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/placement_picture.tcl > $@.log 2>&1

$(BUILD)/ir_estimate.log: $(RESULTS)/4_cts.def flow/ir_estimate.tcl
	$(ORFS) run RUN_SCRIPT=flow/ir_estimate.tcl > $@ 2>&1

# Sign-off's ir check at each of the estimate's bump alignments, two runs at a time; the last
# column is sign-off's verdict. IR_BUILD=build/r8 judges a frozen copy instead of the current build.
IR_BUILD ?= $(BUILD)
IR_WORK = build/irwork/$(notdir $(IR_BUILD))
IR_OFFSETS = 0_0 0_25 25_0 25_25 50_0 50_25 75_0 75_25
.PHONY: ir-alignments
ir-alignments:
	@for offset in $(IR_OFFSETS); do \
		mkdir -p $(IR_WORK)/$$offset; \
		scripts/bump_sources $(IR_BUILD)/results/asap7/salu/base/6_final.def $${offset%_*} $${offset#*_} \
			$(IR_WORK)/$$offset/bumps.toml > $(IR_WORK)/$$offset/bumps.log || exit 1; \
		sed "s|signoff/bumps.toml|$(IR_WORK)/$$offset/bumps.toml|" signoff/salu.toml > $(IR_WORK)/$$offset/salu.toml; \
	done
	@echo $(IR_OFFSETS) | tr ' ' '\n' | xargs -P 2 -I {} sh -c 'signoff run $(IR_WORK)/{}/salu.toml \
		-D build=$(IR_BUILD) -j 2 --only ir --out $(IR_WORK)/{}/signoff > $(IR_WORK)/{}/signoff.log 2>&1'; \
	status=$$?; \
	for offset in $(IR_OFFSETS); do \
		$(PYTHON_EXE) -c 'import json, re, sys; ir = json.load(open(sys.argv[1]))["checks"]["ir"]; \
			print("(%s, %s) um" % tuple(sys.argv[2].split("_")), *[item["name"] + " " + \
			" ".join(re.findall(r"[\d.]+ (?:%|mV)", item["text"])[:2]) for item in ir["items"]], ir["status"])' \
			$(IR_WORK)/$$offset/signoff/report.json $$offset || echo "($$offset) um: no report"; \
	done; \
	exit $$status

# Own checks of the finished layout; CLOCK_STAGE=4_cts reports the tree before routing.
CLOCK_STAGE ?= 6_final
clocks: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl CLOCK_REPORT_DB=$(RESULTS)/$(CLOCK_STAGE).odb \
		$(if $(filter 6_final,$(CLOCK_STAGE)),CLOCK_REPORT_SPEF=$(RESULTS)/6_final.spef) \
		CLOCK_REPORT_SDC=constraints/func.sdc > $(BUILD)/clock_report.log 2>&1; \
	status=$$?; sed -n '/^clock  /,$$p' $(BUILD)/clock_report.log; exit $$status

# Hold buffers by the kind of path they serve, under the constraints that repair saw
hold-classes:
	$(ORFS) run RUN_SCRIPT=scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes \
		HOLD_CLASSES_DB=$(RESULTS)/6_final.odb HOLD_CLASSES_SPEF=$(RESULTS)/6_final.spef \
		HOLD_CLASSES_SDC=constraints/implement.sdc HOLD_CLASSES_LIST=$(BUILD)/hold_classes.tsv \
		> $(BUILD)/hold_classes.log 2>&1; \
	status=$$?; sed -n '/^hold buffers/,$$p' $(BUILD)/hold_classes.log; exit $$status

# Worst setup and hold paths of each mode, one session per mode; the full paths go to $(BUILD)/paths.
PATH_MODES := func capture shift bist
paths:
	@mkdir -p $(BUILD)/paths
	@status=0; \
	for mode in $(PATH_MODES); do \
		$(ORFS) run RUN_SCRIPT=scripts/worst_paths.tcl RUN_LOG_NAME_STEM=paths_$$mode WORST_PATHS_MODE=$$mode \
			WORST_PATHS_DB=$(RESULTS)/6_final.odb WORST_PATHS_SPEF=$(RESULTS)/6_final.spef \
			WORST_PATHS_DIR=$(BUILD)/paths > $(BUILD)/paths/$$mode.log 2>&1 || status=1; \
		grep -q '^path ' $(BUILD)/paths/$$mode.log || status=1; \
		sed -n 's/^path //p' $(BUILD)/paths/$$mode.log; \
	done; \
	exit $$status

cells: $(RESULTS)/6_final.gds
	scripts/check_cell_mix $(RESULTS)/6_final.def

scan: $(RESULTS)/6_final.gds
	scripts/check_scan $(RESULTS)/6_final.def $(BUILD)/scan_chains.txt

ports: $(RESULTS)/6_final.gds
	scripts/check_port_buffers $(RESULTS)/6_final.def

# The own layout checks on damaged copies of the layout, each of which must fail
DAMAGED := $(BUILD)/damaged
checks-cases: $(RESULTS)/6_final.gds
	@mkdir -p $(DAMAGED)
	@failed=0; \
	for kind in floorplan slvt ports gates; do \
		source=$(RESULTS)/6_final.def; [ $$kind = floorplan ] && source=$(RESULTS)/3_place.def; \
		tests/cases/damage_layout $$kind $$source $(DAMAGED)/$$kind.def || { failed=$$((failed + 1)); continue; }; \
		case $$kind in \
			floorplan) command="scripts/check_floorplan $(RESULTS)/2_floorplan.def $(DAMAGED)/$$kind.def flow/config.mk" ;; \
			slvt) command="scripts/check_cell_mix $(DAMAGED)/$$kind.def" ;; \
			ports) command="scripts/check_port_buffers $(DAMAGED)/$$kind.def" ;; \
			gates) command="scripts/check_scan $(DAMAGED)/$$kind.def $(DAMAGED)/chains.txt" ;; \
		esac; \
		if $$command > $(DAMAGED)/$$kind.log 2>&1; then \
			echo "$$kind: passed, but must fail"; failed=$$((failed + 1)); \
		else \
			echo "$$kind: $$(grep FAIL $(DAMAGED)/$$kind.log | head -1)"; \
		fi; \
	done; \
	sed 's/^export SALU_UTILIZATION = .*/export SALU_UTILIZATION = 0.65/' flow/config.mk > $(DAMAGED)/config.mk; \
	if scripts/check_floorplan $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(DAMAGED)/config.mk \
			> $(DAMAGED)/utilization.log 2>&1; then \
		echo "utilization: passed, but must fail"; failed=$$((failed + 1)); \
	else \
		echo "utilization: $$(grep FAIL $(DAMAGED)/utilization.log | head -1)"; \
	fi; \
	$(ORFS) run RUN_SCRIPT=tests/cases/clock_damage.tcl DAMAGE_DB_IN=$(RESULTS)/6_final.odb \
		DAMAGE_DB_OUT=$(abspath $(DAMAGED))/clock.odb > $(DAMAGED)/clock_damage.log 2>&1; \
	if $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl CLOCK_REPORT_DB=$(abspath $(DAMAGED))/clock.odb \
			CLOCK_REPORT_SDC=constraints/func.sdc > $(DAMAGED)/clocks.log 2>&1; then \
		echo "clocks: passed, but must fail"; failed=$$((failed + 1)); \
	else \
		echo "clocks: $$(grep -E '^sched .* FAIL$$' $(DAMAGED)/clocks.log | head -1)"; \
		grep -q '^clock_damage: 8 buffers' $(DAMAGED)/clock_damage.log \
			&& grep -qE '^sched .* FAIL$$' $(DAMAGED)/clocks.log || failed=$$((failed + 1)); \
	fi; \
	if [ $$failed -eq 0 ]; then echo "checks_cases PASS: every damaged layout fails its check"; \
	else echo "checks_cases FAIL: $$failed damaged layouts were not caught"; exit 1; fi

# Stuck-at fault coverage of the scan test in its capture cycle, at the slow corner's cell
# functions. The proof of leftover faults imports python-sat, which goes into a virtual
# environment of the build, so that a new machine needs no package installed by hand.
VENV := build/python
$(VENV)/installed: requirements.txt
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet -r requirements.txt
	cp requirements.txt $@

FAULT_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
FAULT_MACROS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_256x32.lib)
# The fault simulator's figures on the small netlists of tests/cases
.PHONY: fault-coverage-cases
fault-coverage-cases: $(VENV)/installed
	$(VENV)/bin/python3 scripts/fault_coverage_test

fault-coverage: $(RESULTS)/6_final.gds $(BUILD)/scan_chains.txt $(VENV)/installed
	$(VENV)/bin/python3 scripts/fault_coverage --netlist $(RESULTS)/6_final.v --chains $(BUILD)/scan_chains.txt \
		$(addprefix --liberty ,$(FAULT_LIBERTY)) $(addprefix --macro-liberty ,$(FAULT_MACROS)) \
		--sdc constraints/capture.sdc --rtl rtl --work $(BUILD)/faultsim --threads 4

# The whole sign-off from a clean checkout: the layout, the sign-off command, and the own checks
# of what the command does not measure. Every part runs even when an earlier one fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS := check equiv clocks cells scan ports scan-flush xcheck bist-netlist idle-power views \
	fault-coverage
signoff: $(RESULTS)/6_final.gds $(BUILD)/layout.png
	@status=0; \
	signoff run signoff/salu.toml -j $(SIGNOFF_THREADS) --out build/signoff/salu $(SIGNOFF_FLAGS) || status=1; \
	for target in $(OWN_CHECKS); do \
		echo "=== $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "=== $$target FAIL"; status=1; }; \
	done; \
	exit $$status

# The release bars on the build that make signoff left. Any sign-off item that is still open
# fails them, even when signoff/pending lists it. The project's own rows there (keys without a
# colon) are not sign-off items and stay open beside the verdict.
release: $(RESULTS)/6_final.gds
	signoff run signoff/salu.toml -j $(SIGNOFF_THREADS) --out build/signoff/release --release
