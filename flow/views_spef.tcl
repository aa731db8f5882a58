# Parasitics of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's rules hold a single model at nominal RC, so every corner gets this one extraction
# and the corners differ in their Liberty alone.
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $::env(VIEWS_DIR)/salu_$corner.spef
}
