# ============================================================================
# finish.tcl
# Final slack with the parasitics read per corner
# ============================================================================

# The stock report reads the SPEF once, which leaves the fast corner on the
# slow corner's annotation. ASAP7 has one set of extraction rules, so both
# corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene {slow fast} {
  puts "finish.tcl: worst setup and hold at $scene"
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
}
