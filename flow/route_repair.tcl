# ============================================================================
# route_repair.tcl
# Slew repair after the hold repair at global route
# ============================================================================

# The stock step repairs slew before it repairs hold, so the hold cells that
# it adds last are never checked for slew. In r05 HB4xp67 cells on long
# operand and scan links reached 0.419 ns at SS against the 0.32 ns limit,
# and the buffered test_mode net, which repair leaves alone under case
# analysis, reached 0.324 ns at TT at the clock gates' SE pins. Here slew and
# capacitance are repaired once more, with a margin for the difference
# between global-route estimates and extraction, the case on test_mode lifted
# for this repair alone, and hold is repaired again after it.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
repair_timing_helper -hold

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
write_guides $::env(RESULTS_DIR)/route.guide
