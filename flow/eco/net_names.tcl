# ============================================================================
# net_names.tcl
# Rename clk_cfg delay nets that share their buffer's name
# ============================================================================

# Databases built before clock_balance.tcl named the delay nets apart have
# a net and an instance of one name, which Verilog read-back rejects. Only
# the nets are renamed, so placement and wiring are unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clk_cfg_delay([0-9]+)$} $name -> number] && [$block findInst $name] ne "NULL"} {
    $net rename clk_cfg_delayed$number
    incr renamed
  }
}
puts "net_names.tcl: renamed $renamed nets"

write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
