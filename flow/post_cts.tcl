# ============================================================================
# post_cts.tcl
# Timing repair once port budgets follow the tree
# ============================================================================

# The port budgets count from the mean clock arrival, which exists only now.
# ORFS has unset SDC_FILE by this stage, so the SDC comes by its own name.
set ::clock_tree_built 1
read_sdc $::env(VQE_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
