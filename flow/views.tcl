# ============================================================================
# views.tcl
# Hand-off abstract, constraints, parasitics and timing models
# ============================================================================

# VIEWS_STEP common writes the abstract and the constraints. VIEWS_STEP model
# runs once per corner, with only that corner's Liberty loaded, because the
# fast model takes the slow clock-to-output when both are loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
set label [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Abstract and constraints
# ----------------------------------------------------------------------------
if {$::env(VIEWS_STEP) eq "common"} {
  write_abstract_lef -bloat_occupied_layers $views/vqe.lef

  set ::env(VQE_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(VQE_SDC)
  write_sdc -no_timestamp $views/vqe.sdc

  # write_timing_model counts the input driving cell into every arc, so the
  # models are written from a copy of the constraints without it.
  set source [open $views/vqe.sdc]
  set target [open $views/vqe_model.sdc w]
  while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------
read_sdc $views/vqe_model.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/vqe_$label.spef
read_spef $views/vqe_$label.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name vqe_$label -cell_name vqe $views/vqe_$label.lib
