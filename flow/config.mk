# Layout settings of salu on ASAP7, by stage of the flow

export DESIGN_NAME = salu
export DESIGN_NICKNAME = salu
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/implement.sdc

# Libraries: LVT with SLVT for late paths, timed at SS and FF; the SRAMs have one view for both
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan: the outline frozen with the RTL (58% utilization of its cells and SRAMs), pins,
# then the scan swap
export SALU_UTILIZATION = 0.58
export SALU_CORE_MARGIN = 2.16
export DIE_AREA = 0 0 464.130 154.710
export CORE_AREA = 2.160 2.160 461.970 152.550
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_cleanup.tcl

# Placement; the ports are buffered just before global placement, density screens beside the
# centre column shape it, and the scan chains are stitched after it. The cells take 45% of the
# free area, so a target density of 50% spreads them evenly over the band above the SRAMs.
# Cells swell where the routing estimate passes 75% of capacity rather than 100%, which left
# the fewest tracks over capacity after global routing.
export PLACE_DENSITY = 0.50
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = flow/place_screens.tcl
export SALU_SCREEN_SHARE = 0.6
export SALU_SCREEN_DENSITY = 45
export POST_GLOBAL_PLACE_TCL = flow/screens_off.tcl
export TNS_END_PERCENT = 100

# Routing layers: signals stay on M2 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree: BUFx12f only, built with the SRAMs off the tree; timing is repaired after the
# SRAM clocks are hung back and the SDC is read again against the built tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = flow/clock_tree.tcl
export POST_CTS_TCL = flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SALU_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Global routing; detailed routing follows only with setup within 20 ps of met
export POST_GLOBAL_ROUTE_TCL = flow/route_check.tcl
export SALU_GRT_SETUP_LIMIT = -20

# Detailed routing; the cells under a violation that the router leaves are moved apart and
# their nets routed again
export POST_DETAIL_ROUTE_TCL = flow/route_repair.tcl

# Post-route ECO: repair on extracted parasitics at both corners, margins in ps. Sign-off's own
# extraction has read setup up to 10 ps and hold up to 1 ps off the flow's, so the ECO keeps
# 10 ps of setup and 5 ps of hold in hand.
export SALU_ECO_THREADS = 4
export SALU_ECO_SETUP_MARGIN = 10
export SALU_ECO_HOLD_MARGIN = 5

# Final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
