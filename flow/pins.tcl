# ============================================================================
# pins.tcl
# Pin placement by interface and edge
# ============================================================================

source $::env(VQE_FLOW_DIR)/plan.tcl

set plan [vqe_plan]
lassign [dict get $plan core] core_x core_y core_top_x core_top_y

# Track origins and pitches (platform make_tracks.tcl)
set tracks {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}

# Pin shapes reach 0.24 um into the die, on the layer's minimum width.
set pin_depth 0.24
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

# Positions on LAYER between LOW and HIGH, every STEP tracks, clear of the
# supply straps on that layer by 0.1 um. The straps count from the core
# origin ORIGIN.
proc pin_slots {tracks layer low high step origin} {
  lassign [dict get $tracks $layer] first pitch
  set keepouts {}
  if {[lsearch -exact {M5 M6 M7} $layer] >= 0} {
    lassign [vqe_strap $layer] width spacing strap_pitch strap_offset
    set span [expr {2 * $width + $spacing}]
    for {set at [expr {$origin + $strap_offset}]} {$at < $high + $strap_pitch} {set at [expr {$at + $strap_pitch}]} {
      lappend keepouts [list [expr {$at - 0.1}] [expr {$at + $span + 0.1}]]
    }
  }
  set slots {}
  set index [expr {int(ceil(($low - $first) / $pitch))}]
  for {} {[set position [expr {$first + $index * $pitch}]] <= $high} {incr index $step} {
    set clear 1
    foreach keepout $keepouts {
      lassign $keepout from to
      if {$position > $from && $position < $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots [format %.3f $position]
    }
  }
  return $slots
}

# Ports of an interface in bit order
proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins.tcl: no port matches $args"
  }
  return [lsort -dictionary $names]
}

# The middle COUNT of SLOTS
proc centred {slots count what} {
  set spare [expr {[llength $slots] - $count}]
  if {$spare < 0} {
    error "pins.tcl: $count pins of $what need [expr {-$spare}] more slots"
  }
  set first [expr {$spare / 2}]
  return [lrange $slots $first [expr {$first + $count - 1}]]
}

proc place_on_edge {names layers positions edge plan pin_width pin_depth} {
  set width  [dict get $plan width]
  set height [dict get $plan height]
  foreach name $names layer $layers position $positions {
    set size [dict get $pin_width $layer]
    switch $edge {
      north { set location [list $position $height]; set shape [list $size $pin_depth] }
      south { set location [list $position 0];       set shape [list $size $pin_depth] }
      west  { set location [list 0 $position];       set shape [list $pin_depth $size] }
      east  { set location [list $width $position];  set shape [list $pin_depth $size] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $shape \
      -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# North edge: index and load streams above the gather channel
# ----------------------------------------------------------------------------
lassign [dict get $plan channel] channel_west channel_east
set north [concat [ports_matching idx_*] [ports_matching ld_*]]
set slots [pin_slots $tracks M5 $channel_west $channel_east 3 $core_x]
if {[llength $slots] < [llength $north]} {
  set slots [pin_slots $tracks M5 $channel_west $channel_east 2 $core_x]
}
set positions [centred $slots [llength $north] "the north edge"]
place_on_edge $north [lrepeat [llength $north] M5] $positions north $plan $pin_width $pin_depth

# ----------------------------------------------------------------------------
# South edge: results, clocks, resets, test controls and register file
# ----------------------------------------------------------------------------
# scan_en feeds its own tree to every SE pin, clock gates included, from a
# buffer at its pin. test_mode only selects the bypass of the two reset
# synchronizers, and stands beside the clock and reset pins of their domains.
set south [concat \
  [ports_matching res_*] \
  [ports_matching scan_en test_mode] \
  [ports_matching clk_core rst_core_n] \
  [ports_matching clk_cfg rst_cfg_n] \
  [ports_matching cfg_*]]
set slots [pin_slots $tracks M5 0 [dict get $plan width] 3 $core_x]
set positions [centred $slots [llength $south] "the south edge"]
place_on_edge $south [lrepeat [llength $south] M5] $positions south $plan $pin_width $pin_depth

# Scan ends sit on M7 below the strip of the die that each chain covers. The
# last chain (clk_cfg) ends beside the register file pins.
set strips 7
set scan_x {}
for {set chain 0} {$chain < $strips} {incr chain} {
  lappend scan_x [expr {[dict get $plan width] * ($chain + 0.5) / $strips}]
}
lappend scan_x [expr {[lindex $positions end] + 2.0}]
set scan_slots [pin_slots $tracks M7 0 [dict get $plan width] 2 $core_x]
foreach x $scan_x chain {0 1 2 3 4 5 6 7} {
  set index 0
  while {[lindex $scan_slots [expr {$index + 1}]] < $x} {
    incr index
  }
  place_on_edge [list scan_in\[$chain\] scan_out\[$chain\]] {M7 M7} \
    [lrange $scan_slots $index [expr {$index + 1}]] south $plan $pin_width $pin_depth
}

# ----------------------------------------------------------------------------
# West and east edges: the ring in the north band
# ----------------------------------------------------------------------------
# ring_in and ring_out share slots, so that bit n enters and leaves at the
# same height. M4 and M6 alternate to fit 272 bits in the band.
lassign [dict get $plan north] north_low north_high
set north_high [expr {$core_top_y - 0.5}]
set north_low  [expr {$north_low + 0.5}]
set ring_slots {}
foreach slot [pin_slots $tracks M4 $north_low $north_high 2 $core_y] {
  lappend ring_slots [list $slot M4]
}
foreach slot [pin_slots $tracks M6 $north_low $north_high 2 $core_y] {
  lappend ring_slots [list $slot M6]
}
set ring_slots [lsort -real -index 0 $ring_slots]

set ring_in  [concat [ports_matching ring_in_data*] [ports_matching ring_in_side*]]
set ring_out [concat [ports_matching ring_out_data*] [ports_matching ring_out_side*]]
if {[llength $ring_in] != [llength $ring_out]} {
  error "pins.tcl: ring_in and ring_out differ in width"
}
set chosen    [centred $ring_slots [llength $ring_in] "the ring"]
set positions {}
set layers    {}
foreach slot $chosen {
  lappend positions [lindex $slot 0]
  lappend layers    [lindex $slot 1]
}
place_on_edge $ring_in  $layers $positions west $plan $pin_width $pin_depth
place_on_edge $ring_out $layers $positions east $plan $pin_width $pin_depth

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: unplaced ports [join $unplaced {, }]"
}
