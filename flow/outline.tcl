# ============================================================================
# outline.tcl
# Scan flops, then the outline from the measured area
# ============================================================================

source $::env(VQE_FLOW_DIR)/scan/swap.tcl

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
# Taps are counted in the utilization too. The platform's tapcell puts two end
# caps on every row and a tap every 50 um on alternate rows, which depends on
# the core width, so the estimate is iterated.
set site_width 0.054
set row_height 0.27
set tap_area   [expr {0.108 * $row_height}]

set utilization [expr {$::env(VQE_UTILIZATION) / 100.0}]
set aspect      $::env(VQE_ASPECT)
set margin      $::env(VQE_CORE_MARGIN)

set taps 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area   [expr {($cell_area + $macro_area + $taps) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width  [expr {$core_height * $aspect}]
  set rows        [expr {ceil($core_height / $row_height)}]
  set per_row     [expr {$core_width / 100.0 + 2}]
  set taps        [expr {$rows * $per_row * $tap_area}]
}

set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# The outline was fixed at RTL freeze. VQE_CORE_SIZE gives it, and the
# estimate above is kept for the report below: a netlist that grew would
# show as a higher utilization in the same outline.
if {[info exists ::env(VQE_CORE_SIZE)] && $::env(VQE_CORE_SIZE) ne ""} {
  puts [format "outline.tcl: estimate %.3f x %.3f um at %d%%" $core_width $core_height \
          $::env(VQE_UTILIZATION)]
  lassign $::env(VQE_CORE_SIZE) core_width core_height
  foreach {value pitch} [list $core_width $site_width $core_height $row_height] {
    if {abs($value / $pitch - round($value / $pitch)) > 1e-6} {
      error "outline.tcl: VQE_CORE_SIZE $value is off the $pitch um grid"
    }
  }
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline.tcl: cells %.1f um2, macros %.1f um2, taps %.1f um2 (estimate)" \
        $cell_area $macro_area $taps]
puts [format "outline.tcl: core %.3f x %.3f um at %.1f%%, die %s" \
        $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area + $taps) / ($core_width * $core_height)}] \
        $::env(DIE_AREA)]
