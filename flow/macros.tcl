# ============================================================================
# macros.tcl
# SRAM columns with pins facing their logic
# ============================================================================

source $::env(VQE_FLOW_DIR)/plan.tcl

set plan  [vqe_plan]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macros of MASTER whose instance path matches PATTERN, in index order
proc macros_of {master pattern count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "macros.tcl: expected $count $master under $pattern, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

set banks   [macros_of fakeram7_128x64 u_codebook* 8]
set buffers [macros_of fakeram_256x128 u_actbuf* 2]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The LEF has every pin on its west edge, so MY turns the pins east.
set placed {}

lassign [dict get $plan act0] west_x
place_macro -macro_name [lindex $buffers 0] -location [list $west_x [dict get $plan act_y]] \
  -orientation MY
lappend placed [lindex $buffers 0] east

lassign [dict get $plan act1] east_x
place_macro -macro_name [lindex $buffers 1] -location [list $east_x [dict get $plan act_y]] \
  -orientation R0
lappend placed [lindex $buffers 1] west

# Banks 0 to 3 stack from the south in the left column, 4 to 7 in the right.
lassign [dict get $plan left]  left_x
lassign [dict get $plan right] right_x
for {set bank 0} {$bank < 8} {incr bank} {
  set y [expr {[dict get $plan stack_y] + ($bank % 4) * [dict get $plan cb_pitch]}]
  if {$bank < 4} {
    place_macro -macro_name [lindex $banks $bank] -location [list $left_x $y] -orientation MY
    lappend placed [lindex $banks $bank] east
  } else {
    place_macro -macro_name [lindex $banks $bank] -location [list $right_x $y] -orientation R0
    lappend placed [lindex $banks $bank] west
  }
}

# ----------------------------------------------------------------------------
# Pin face halos
# ----------------------------------------------------------------------------
# The rows already stop 2 um short of every macro (MACRO_ROWS_HALO_X). The
# blockage also keeps the strip on the pin face free of cells, which leaves
# it to the escape wires of the dense M4 pin column.
set halo [expr {round(2.0 * $dbu)}]
foreach {name face} $placed {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {$face eq "east"} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
  }
  puts [format "macros.tcl: %-40s %-4s at %.3f %.3f, pins %s" $name [$inst getOrient] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $face]
}
