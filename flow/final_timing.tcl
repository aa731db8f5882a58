# After the final report

# The stock report reads the extracted parasitics once for all corners, so they are read again
# for each corner before the closing figures.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "salu final: $corner setup [format %.1f [worst_slack -max -scene $corner]] ps,\
    hold [format %.1f [worst_slack -min -scene $corner]] ps"
}
report_tns
report_wns
