# ============================================================================
# stitch.tcl
# Scan chains by clock branch after global placement
# ============================================================================

# Seven chains take the clk_core flops and the eighth the clk_cfg flops, so
# that no chain changes clock and none needs a lockup latch. Every hop is QN
# to SI, so the shifted data inverts at each flop.
#
# In release 1.0 the chains ran through the flops by location alone, and
# 3,802 of the hold-cell chains on scan links joined flops behind two
# different clock gates, 483 a gated and a free flop (r15 record, section 4):
# each such link sees the skew between two branches. Here a chain runs
# through whole clock-gate groups: the flops behind one gate are one segment,
# visited in one pass, so a link between two branches happens only where a
# chain leaves a segment. The free flops are cut into tiles of
# VQE_SCAN_TILE_UM, each a segment. Segments are visited in strips from west
# to east, each strip up its west half and down its east half, so that both
# ends of each chain lie near the south edge where the scan ports are. Inside
# a segment the flops follow a nearest-neighbour path from the point where
# the chain enters it. post_cts.tcl reorders each run of flops of one branch
# by leaf once the tree is built.
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set chains 8
set core_chains 7
set tile [expr {round(20.0 * $dbu)}]

source $::env(VQE_FLOW_DIR)/scan/common.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
# Scan flops by clock branch
# ----------------------------------------------------------------------------
# Entries are {inst x y}. Segments are keyed by the branch's gate, or by the
# free tile.
set segments [dict create clk_core {} clk_cfg {}]
set counts   [dict create clk_core 0 clk_cfg 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [vqe_scan_branch [$inst findITerm CLK]] root gate
  if {$root ni {clk_core clk_cfg}} {
    error "stitch.tcl: [$inst getName] is clocked from $root"
  }
  lassign [centre $inst] x y
  if {$gate eq ""} {
    set key "free [expr {$x / $tile}] [expr {$y / $tile}]"
  } else {
    set key "gate $gate"
  }
  set members {}
  if {[dict exists $segments $root $key]} {
    set members [dict get $segments $root $key]
  }
  lappend members [list $inst $x $y]
  dict set segments $root $key $members
  dict incr counts $root
}
if {![dict get $counts clk_cfg] || [dict get $counts clk_core] < $core_chains} {
  error "stitch.tcl: [dict get $counts clk_core] clk_core and [dict get $counts clk_cfg] clk_cfg scan flops"
}

# {key count cx cy} of each segment of one clock
proc segment_list {segs} {
  set result {}
  dict for {key flops} $segs {
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
      set sx [expr {$sx + [lindex $flop 1]}]
      set sy [expr {$sy + [lindex $flop 2]}]
    }
    set n [llength $flops]
    lappend result [list $key $n [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
  }
  return $result
}

# Segments in STRIPS strips of equal flop count from west to east, each strip
# up its west half and down its east half
proc segment_order {segs strips} {
  set list  [lsort -integer -index 2 [segment_list $segs]]
  set total 0
  foreach seg $list {
    incr total [lindex $seg 1]
  }
  set order {}
  set strip {}
  set done 0
  set index 0
  foreach seg $list {
    lappend strip $seg
    incr done [lindex $seg 1]
    if {$done >= ($index + 1) * double($total) / $strips || $seg eq [lindex $list end]} {
      set half 0
      foreach s $strip {
        incr half [lindex $s 1]
      }
      set west {}
      set east {}
      set seen 0
      foreach s $strip {
        if {$seen < $half / 2.0} {
          lappend west $s
        } else {
          lappend east $s
        }
        incr seen [lindex $s 1]
      }
      foreach s [lsort -integer -index 3 $west] {
        lappend order [lindex $s 0]
      }
      foreach s [lsort -integer -decreasing -index 3 $east] {
        lappend order [lindex $s 0]
      }
      set strip {}
      incr index
    }
  }
  return $order
}

# All flops of one clock in chain order, from the point X Y
proc clock_order {segs strips x y} {
  set order {}
  foreach key [segment_order $segs $strips] {
    set path [vqe_nearest_order [dict get $segs $key] $x $y]
    lassign [lindex $path end] -> x y
    foreach entry $path {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
set core_box  [$block getCoreArea]
set core_flops [clock_order [dict get $segments clk_core] $core_chains [$core_box xMin] [$core_box yMin]]
set per_chain [expr {double([llength $core_flops]) / $core_chains}]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last  [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend orders [lrange $core_flops $first $last]
}
lassign [port_location $block scan_in\[$core_chains\]] cfg_x cfg_y
set cfg_flops [clock_order [dict get $segments clk_cfg] 1 $cfg_x $cfg_y]
lappend orders $cfg_flops

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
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
}
vqe_scan_report $::env(REPORTS_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Test control buffers
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, so test_mode gets its port
# buffer here. It drives only the bypass selects of the two reset
# synchronizers, and repair_design buffers the net if its length needs it.
# scan_en gets a port buffer and a balanced tree of its own (enable_tree.tcl)
# to the SE pins of the scan flops and the clock gates.
foreach port {scan_en test_mode} {
  set net   [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set master [expr {$port eq "scan_en" ? [$db findMaster BUFx4_ASAP7_75t_R] : $buffer}]
  set inst  [odb::dbInst_create $block $master ${port}_buffer]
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
source $::env(VQE_FLOW_DIR)/scan/enable_tree.tcl

puts [format "stitch.tcl: %d chains, %d clk_core flops in %d segments, %d clk_cfg flops in %d segments" \
        $chains [dict get $counts clk_core] [dict size [dict get $segments clk_core]] \
        [dict get $counts clk_cfg] [dict size [dict get $segments clk_cfg]]]
