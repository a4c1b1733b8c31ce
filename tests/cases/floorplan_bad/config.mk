# ============================================================================
# config.mk
# Floorplan settings off the plan, for the floorplan check
# ============================================================================

# scripts/check_floorplan.py must fail on this file (utilization 60 against
# the planned 54), given in place of flow/config.mk with --config.
export VQE_UTILIZATION   = 60
export VQE_ASPECT        = 1.5
export MACRO_ROWS_HALO_X = 2
export MAX_ROUTING_LAYER = M7
