# ============================================================================
# slvt_share.tcl
# Standard-cell count by threshold flavour
# ============================================================================

# The database is the one given with openroad -db, else SLVT_ODB.
# SLVT_MAX_PCT replaces the limit of 28%.
proc fail {text} {
  puts "FAIL slvt_share: $text"
  exit 1
}

if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(SLVT_ODB)] || $::env(SLVT_ODB) eq ""} {
    fail "no database, give openroad -db FILE or SLVT_ODB"
  }
  if {![file exists $::env(SLVT_ODB)]} {
    fail "no database $::env(SLVT_ODB)"
  }
  read_db $::env(SLVT_ODB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "database holds no block"
}

set limit 28.0
if {[info exists ::env(SLVT_MAX_PCT)] && $::env(SLVT_MAX_PCT) ne ""} {
  set limit $::env(SLVT_MAX_PCT)
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Taps, fill and decap are left out because they have no threshold choice
# that matters for leakage. DECAP cells are of class CORE in the kit's LEF,
# so they are found by name.
set counts   [dict create R 0 L 0 SL 0]
set left_out [dict create taps 0 fill 0 decap 0 macros 0 other 0]
set unknown  [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]

  if {[$master isBlock] || [$master isPad]} {
    dict incr left_out macros
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr left_out taps
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    dict incr left_out fill
  } elseif {[string match DECAP* $name]} {
    dict incr left_out decap
  } elseif {![string match CORE* $type]} {
    dict incr left_out other
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr unknown $name
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  fail "no standard cells in [$block getName]"
}

puts [format "%-12s %8s %8s" Flavour Cells Share]
foreach {flavour label} {R "RVT (_R)" L "LVT (_L)" SL "SLVT (_SL)"} {
  set count [dict get $counts $flavour]
  puts [format "%-12s %8d %7.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-12s %8d" Total $total]
puts [format "Left out: %d taps, %d fill, %d decap, %d macros, %d other" \
        [dict get $left_out taps] [dict get $left_out fill] [dict get $left_out decap] \
        [dict get $left_out macros] [dict get $left_out other]]

if {[dict size $unknown] > 0} {
  dict for {name count} $unknown {
    puts "  no flavour: $name ($count)"
  }
  fail "[dict size $unknown] masters of no known flavour"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share %.2f%%, limit %g%%" $share $limit]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% above %g%%" $share $limit]
}
puts "PASS slvt_share"
