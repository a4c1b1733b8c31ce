# ============================================================================
# scan_enable_report.tcl
# The scan enable tree and its delay at the slow corner
# ============================================================================

# Run through ORFS's run target with both corners loaded:
#   ... run RUN_SCRIPT=scripts/scan_enable_report.tcl SCAN_ENABLE_ODB=... SCAN_ENABLE_SPEF=...
# The scan shift constraints are read (scan_en timed from its port), with
# the extracted parasitics at both corners, or the placement estimate when
# SCAN_ENABLE_SPEF is empty (a database before routing). The report gives
# the buffers of the tree by level, the fanout, the delay from the port to
# every SE pin at the slow corner with the constraints' derates, and the
# setup and hold slack of the scan enable paths. The SE pins are those of
# the scan flops and of the clock gates. The session exits with an error
# when one of them is not reached from the port through buffers, or when
# the delay to the farthest SE pin exceeds SCAN_ENABLE_LIMIT_PS.
foreach name {SCAN_ENABLE_ODB SCAN_ENABLE_LIMIT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_enable_report: $name is not set"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_ENABLE_ODB)
set ::env(VQE_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(VQE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(SCAN_ENABLE_SPEF)] && $::env(SCAN_ENABLE_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SCAN_ENABLE_SPEF)
  }
  puts "scan_enable_report: extracted parasitics"
} else {
  estimate_parasitics -placement
  puts "scan_enable_report: placement estimate of the parasitics"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set frontier [list [list $net 0]]
set levels [dict create]
set se_pins {}
set max_fanout 0
set other {}
while {[llength $frontier]} {
  set frontier [lassign $frontier item]
  lassign $item net level
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      dict lappend levels [expr {$level + 1}] $master
      lappend frontier [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
    } elseif {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend se_pins [list [$inst getName]/SE $level [string match ICG* $master]]
    } else {
      lappend other "[$inst getName]/[[$iterm getMTerm] getName] ($master)"
    }
  }
  set max_fanout [expr {max($max_fanout, $fanout)}]
}
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match ICG* $master]} {
    incr clock_gates
  }
}
puts "scan_enable_report: $scan_flops scan flops and $clock_gates clock gates,\
  [llength $se_pins] SE pins reached from scan_en"
set total 0
foreach level [lsort -integer [dict keys $levels]] {
  set masters [dict create]
  foreach master [dict get $levels $level] {
    dict incr masters $master
  }
  incr total [llength [dict get $levels $level]]
  puts "scan_enable_report: level $level: [llength [dict get $levels $level]] buffers ($masters)"
}
set depths [lsort -unique -integer [lmap item $se_pins {lindex $item 1}]]
puts "scan_enable_report: $total buffers, largest fanout $max_fanout, SE pins behind $depths buffers"
if {[llength $other]} {
  puts "scan_enable_report: other loads: [join [lrange $other 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Delay at the slow corner
# ----------------------------------------------------------------------------
# The port's own arrival, from its vertex once the timer has run
report_worst_slack -max > /dev/null
set port_pin [sta::get_port_pin_error port [get_ports scan_en]]
set path [sta::vertex_worst_arrival_path [lindex [$port_pin vertices] 0] max]
if {$path eq "NULL"} {
  puts "scan_enable_report: FAIL no arrival at the scan_en port"
  exit 1
}
set port_arrival [sta::time_sta_ui [$path arrival]]
puts [format "scan_enable_report: arrival at the scan_en port %.1f ps (input delay from the reference register)" $port_arrival]
set worst 0.0
set worst_pin ""
set gate_worst 0.0
set gate_worst_pin ""
foreach item $se_pins {
  lassign $item name level is_gate
  set pin [get_pins $name]
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    if {$arrival - $port_arrival > $worst} {
      set worst [expr {$arrival - $port_arrival}]
      set worst_pin $name
    }
    if {$is_gate && $arrival - $port_arrival > $gate_worst} {
      set gate_worst [expr {$arrival - $port_arrival}]
      set gate_worst_pin $name
    }
  }
}
puts [format "scan_enable_report: port to farthest SE pin %.1f ps at %s (slow corner, late derate)" $worst $worst_pin]
puts [format "scan_enable_report: port to farthest clock gate SE pin %.1f ps at %s" $gate_worst $gate_worst_pin]
report_checks -from [get_ports scan_en] -path_delay max -scenes slow -format full -fields {fanout cap slew}
report_checks -from [get_ports scan_en] -path_delay min -scenes fast -format end
set pins [lmap item $se_pins {get_pins [lindex $item 0]}]
set setup 1e9
set hold 1e9
foreach pin $pins {
  set s [get_property $pin slack_max]
  set h [get_property $pin slack_min]
  if {$s ne "" && $s ne "INF"} { set setup [expr {min($setup, $s)}] }
  if {$h ne "" && $h ne "INF"} { set hold [expr {min($hold, $h)}] }
}
puts [format "scan_enable_report: scan enable paths, worst setup %.1f ps, worst hold %.1f ps (shift mode)" $setup $hold]

set errors {}
if {[llength $se_pins] != $scan_flops + $clock_gates} {
  lappend errors "[expr {$scan_flops + $clock_gates - [llength $se_pins]}] SE pins not reached through buffers"
}
if {$worst_pin eq ""} {
  lappend errors "no arrival at any SE pin"
} elseif {$worst > $::env(SCAN_ENABLE_LIMIT_PS)} {
  lappend errors [format "%.1f ps to the farthest SE pin, limit %s ps" $worst $::env(SCAN_ENABLE_LIMIT_PS)]
}
if {$setup < 0 || $hold < 0} {
  lappend errors [format "scan enable slack setup %.1f, hold %.1f ps" $setup $hold]
}
if {[llength $errors]} {
  puts "scan_enable_report: FAIL [join $errors {; }]"
  exit 1
}
puts "scan_enable_report: PASS"
