# ============================================================================
# route_repair.tcl
# Repair after global routing: slew, scan links, functional timing
# ============================================================================

# The stock step's repair is skipped (SKIP_INCREMENTAL_REPAIR = 1), because
# its repair_timing would give the scan links the functional hold margin and
# put their hold buffers where functional loads of the same QN net meet.
# Here, on the global-route parasitics:
# 1. slew and capacitance are repaired with a margin for the difference
#    between the global-route estimate and extraction (in r05 HB4xp67 cells
#    on long links reached 0.419 ns at SS against the 0.32 ns limit). The
#    case on test_mode is lifted for this repair alone, because repair
#    skips a net under case analysis, and sign-off holds the test_mode net
#    to the two reset synchronizers to the slew limit as well;
# 2. the scan links get their delay cells at the SI pins (scan/hold.tcl);
# 3. setup and hold of the functional paths are repaired with the SI pins'
#    hold checks lifted;
# 4. slew is repaired once more for the cells that 2 and 3 added, and hold
#    once more after it.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(VQE_FLOW_DIR)/scan/hold.tcl

proc vqe_route_slew_repair {} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  set_case_analysis 0 [get_ports test_mode]
}

proc vqe_route_incremental {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

vqe_route_slew_repair
vqe_route_incremental post_slew_repair

vqe_scan_hold $::env(VQE_SCAN_HOLD_MARGIN) -global_routing
vqe_functional_repair
vqe_leftover_hold $::env(HOLD_SLACK_MARGIN) -global_routing
vqe_scan_detach
estimate_parasitics -global_routing
vqe_scan_hold $::env(VQE_SCAN_HOLD_MARGIN) -global_routing
vqe_route_incremental post_timing_repair

vqe_route_slew_repair
vqe_route_incremental post_second_slew_repair

vqe_scan_hold $::env(VQE_SCAN_HOLD_MARGIN) -global_routing
vqe_functional_repair -hold
vqe_leftover_hold $::env(HOLD_SLACK_MARGIN) -global_routing
vqe_scan_detach
estimate_parasitics -global_routing
vqe_scan_hold $::env(VQE_SCAN_HOLD_MARGIN) -global_routing
vqe_route_incremental post_hold_repair

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

# End-point hold slack on the global-route estimate, for the hold margins
source $::env(VQE_FLOW_DIR)/hold_dump.tcl
vqe_hold_dump $::env(REPORTS_DIR)/hold_slack_grt.csv
write_guides $::env(RESULTS_DIR)/route.guide
