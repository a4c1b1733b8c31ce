# ============================================================================
# enable_tree.tcl
# Balanced buffer tree of the scan enable
# ============================================================================

# In release 1.0 repair_design buffered scan_en for slew and fanout alone: 273
# buffers in chains, 2,964 ps at the slow corner to the farthest of 7,512 SE
# pins (r15 record, section 1 of the 1.1 targets). The loads are the SE pins
# of the scan flops and of the clock gates, which stand open in shift and
# follow their functional enables in capture. Both kinds share one tree,
# since both must see scan_en fall in the shift cycle before capture. The
# pins are split in two halves at the median of the longer side of their
# box, again and again, down to groups of at most leaf_size pins. Buffers
# stand at the centres of the groups at four depths of that bisection, so
# every SE pin is the same number of buffers from the port, each buffer
# drives 4 to 8 buffers or one leaf group, and no wire runs farther than its
# group's box. Sizes fall with the span that each level drives: BUFx12 on
# the two halves, BUFx8 on the eighths, BUFx4 above the leaves and BUFx2 at
# the leaves.
set block [ord::get_db_block]
set db    [ord::get_db]
set leaf_size 24

# Timing-driven global placement has already buffered the net for fanout;
# those buffers are taken out first.
set root_net [[[$block findInst scan_en_buffer] findITerm Y] getNet]
set se_loads {}
set gate_loads 0
set old_buffers {}
set pending [list $root_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # buffer_ports may give scan_en an input buffer of the HB3xp67 kind,
    # since the clock gates load it from synthesis on.
    if {[string match BUF* $master] || ([string match HB* $master] && [string match input* [$inst getName]])} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(INV|HB)} $master]} {
      error "enable_tree.tcl: scan enable passes $master [$inst getName]"
    } elseif {[[$iterm getMTerm] getName] ne "SE" || ![regexp {^(SDFH|ICG)} $master]} {
      error "enable_tree.tcl: scan enable reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
    } else {
      if {[string match ICG* $master]} {
        incr gate_loads
      }
      set box [$inst getBBox]
      lappend se_loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
foreach item $se_loads {
  set iterm [lindex $item 0]
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
set old_nets {}
foreach inst $old_buffers {
  lappend old_nets [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "enable_tree.tcl: [$net getName] still has pins"
  }
  odb::dbNet_destroy $net
}
puts "enable_tree.tcl: [llength $old_buffers] placement buffers taken off the scan enable"
set se_count [llength $se_loads]
set leaf_depth 0
while {$se_count > $leaf_size * (1 << $leaf_depth)} {
  incr leaf_depth
}
if {$leaf_depth < 7} {
  error "enable_tree.tcl: $se_count scan enable loads, too few for a four-level tree"
}
set ::vqe_se_masters [dict create 1 BUFx12_ASAP7_75t_R 3 BUFx8_ASAP7_75t_R \
                        [expr {$leaf_depth - 3}] BUFx4_ASAP7_75t_R $leaf_depth BUFx2_ASAP7_75t_R]
set ::vqe_se_leaf $leaf_depth
set ::vqe_se_count [dict create]

proc vqe_se_build {items depth net} {
  set block [ord::get_db_block]
  if {[dict exists $::vqe_se_masters $depth]} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
      set sx [expr {$sx + [lindex $item 1]}]
      set sy [expr {$sy + [lindex $item 2]}]
    }
    set master [[ord::get_db] findMaster [dict get $::vqe_se_masters $depth]]
    dict incr ::vqe_se_count $depth
    set index [dict get $::vqe_se_count $depth]
    set inst [odb::dbInst_create $block $master scan_en_tree_${depth}_$index]
    set out  [odb::dbNet_create $block scan_en_net_${depth}_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {round($sx / [llength $items] - [$master getWidth] / 2.0)}] \
                      [expr {round($sy / [llength $items] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    set net $out
  }
  if {$depth == $::vqe_se_leaf} {
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  lassign [vqe_halves $items] low high
  vqe_se_build $low [expr {$depth + 1}] $net
  vqe_se_build $high [expr {$depth + 1}] $net
}

vqe_se_build $se_loads 0 $root_net
set made {}
foreach depth [lsort -integer [dict keys $::vqe_se_count]] {
  lappend made "[dict get $::vqe_se_count $depth] at depth $depth"
}
puts "enable_tree.tcl: $se_count scan enable pins ([expr {$se_count - $gate_loads}] scan flops,\
  $gate_loads clock gates), leaves at depth $leaf_depth, buffers [join $made {, }]"
