# Timing view of the routed block at one corner

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach lib $::env($libraries) { read_liberty $lib }
if {$corner eq "typical"} {
  foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/salu_$corner.spef
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name salu_$corner -cell_name salu $::env(VIEWS_DIR)/salu_$corner.lib
