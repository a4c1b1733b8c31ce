# ============================================================================
# plan.tcl
# Floorplan columns, bands and strap pitches
# ============================================================================

# Shared by the pin, macro and grid hooks, so that pins keep clear of the
# straps and every position follows the die. All values are in um.

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# Each entry: layer, width, spacing between the VDD and VSS strap, pitch and
# offset from the core origin.
set ::vqe_straps {
  M5 0.120 0.072  5.40 0.300
  M6 0.288 0.096  5.40 0.513
  M7 0.544 0.128 10.80 2.000
  M8 1.600 0.400 21.60 4.000
  M9 1.600 0.400 21.60 4.000
}

proc vqe_strap {layer} {
  foreach {name width spacing pitch offset} $::vqe_straps {
    if {$name eq $layer} {
      return [list $width $spacing $pitch $offset]
    }
  }
  error "plan.tcl: no strap on $layer"
}

# ----------------------------------------------------------------------------
# Columns and bands
# ----------------------------------------------------------------------------
# West to east: act0, west lanes, left codebook stack, gather channel, right
# codebook stack, east lanes, act1. The two logic columns and the channel
# share what the macros and their 2 um gaps leave. The macro band is 90 um
# tall, and the rest is split 42:58 between the south and north bands.
proc vqe_plan {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

  set edge       2.0
  set gap        2.0
  set macro_w    16.72
  set cb_h       21.60
  set act_h      84.00
  set stack_gap  0.54
  set band       90.0

  set free [expr {($width - 2 * $edge - 4 * $macro_w - 6 * $gap) / 3.0}]
  if {$free < 20.0} {
    error [format "plan.tcl: die width %.1f um leaves %.1f um per logic column" $width $free]
  }

  set x $edge
  dict set plan act0     [list $x [set x [expr {$x + $macro_w}]]]
  set x [expr {$x + $gap}]
  dict set plan west     [list $x [set x [expr {$x + $free}]]]
  set x [expr {$x + $gap}]
  dict set plan left     [list $x [set x [expr {$x + $macro_w}]]]
  set x [expr {$x + $gap}]
  dict set plan channel  [list $x [set x [expr {$x + $free}]]]
  set x [expr {$x + $gap}]
  dict set plan right    [list $x [set x [expr {$x + $macro_w}]]]
  set x [expr {$x + $gap}]
  dict set plan east     [list $x [set x [expr {$x + $free}]]]
  set x [expr {$x + $gap}]
  dict set plan act1     [list $x [set x [expr {$x + $macro_w}]]]

  set rest [expr {$height - $band}]
  if {$rest < 20.0} {
    error [format "plan.tcl: die height %.1f um leaves %.1f um beside the macro band" $height $rest]
  }
  set south [expr {0.42 * $rest}]
  dict set plan south [list 0.0 $south]
  dict set plan band  [list $south [expr {$south + $band}]]
  dict set plan north [list [expr {$south + $band}] $height]

  set stack_h [expr {4 * $cb_h + 3 * $stack_gap}]
  dict set plan stack_y [expr {$south + ($band - $stack_h) / 2.0}]
  dict set plan act_y   [expr {$south + ($band - $act_h) / 2.0}]
  dict set plan cb_pitch [expr {$cb_h + $stack_gap}]

  dict set plan width  $width
  dict set plan height $height
  dict set plan core   [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
                             [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
  return $plan
}
