# ============================================================================
# stitch.tcl
# Scan chains by location after global placement
# ============================================================================

# Seven chains take the clk_core flops in strips from west to east, and the
# eighth takes the clk_cfg flops, so that no chain changes clock and none
# needs a lockup latch. Each chain climbs the west half of its strip and
# comes back down the east half, so both ends are near the south edge.
# Every hop is QN to SI, so the shifted data inverts at each flop.
set block  [ord::get_db_block]
set db     [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set chains 8
set core_chains 7

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "stitch.tcl: no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order FLOPS up the west half and down the east half of their strip
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up   [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A placed BUFx2 from the net FROM to a new net, which is returned
proc port_buffer {block master from name location} {
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

proc port_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set cfg_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set entry [concat $inst [centre $inst]]
  switch $root {
    clk_core { lappend core_flops $entry }
    clk_cfg  { lappend cfg_flops  $entry }
    default  { error "stitch.tcl: [$inst getName] is clocked from $root" }
  }
}
if {![llength $cfg_flops] || [llength $core_flops] < $core_chains} {
  error "stitch.tcl: [llength $core_flops] clk_core and [llength $cfg_flops] clk_cfg scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain  [expr {double([llength $core_flops]) / $core_chains}]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last  [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend orders [serpentine [lrange $core_flops $first $last]]
}
lappend orders [serpentine $cfg_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  set scan_in  [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous [port_buffer $block $buffer $scan_in scan_in_buffer_$chain \
                  [port_location $block scan_in\[$chain\]]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $previous
    }
  }

  # scan_out was tied low in synthesis; its tie cell goes if nothing else uses it.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $tie
  }
  set out_net [port_buffer $block $buffer $previous scan_out_buffer_$chain \
                 [port_location $block scan_out\[$chain\]]]
  $scan_out connect $out_net

  puts $report [format "%d %5d %s %s" $chain [llength $order] \
                  [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Test control buffers
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get
# their port buffer here and repair_design builds their trees.
foreach port {scan_en test_mode} {
  set net   [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set inst  [odb::dbInst_create $block $buffer ${port}_buffer]
  set fed   [odb::dbNet_create $block ${port}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $fed
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $fed
  $inst setLocation {*}[port_location $block $port]
  $inst setPlacementStatus PLACED
}

puts "stitch.tcl: $chains chains, [llength $core_flops] clk_core and [llength $cfg_flops] clk_cfg flops"
