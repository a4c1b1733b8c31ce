# ============================================================================
# cts.tcl
# SRAM clock pins and free register groups before the tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their flops. Their clock pins are taken off the clock net here
# and hung on the register tree in post_cts.tcl.
set ::vqe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "cts.tcl: [$inst getName] has no clock net"
  }
  lappend ::vqe_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
puts "cts.tcl: [llength $::vqe_sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Free registers in groups, each behind a root buffer (off by default)
# ----------------------------------------------------------------------------
# The tree builder builds one subtree behind each clock gate, so a gated
# register sits a gate and two or three subtree levels below the top tree,
# and a free register (611 of 7,462 clk_core clock pins) right below it; its
# latency balancing then puts a chain of delay buffers at the root of the
# free tree (six BUFx12 in r15). With VQE_FREE_GROUP above 0, the free
# registers are cut into groups of at most that many clock pins by halving
# their box along its longer side, and each group gets a root buffer where a
# gate would stand, which the tree builder treats as it treats a gate. In
# trial tree runs on one placement this did not give equal latencies: with
# 40 and the balancing off, insertion at SS spread from 125 to 549 ps (the
# top tree reaches the 206 gates and roots unevenly); with the balancing on,
# the builder added 222 delay buffers, 14 in one series. The flow therefore
# runs with 0 (no groups) and the builder's balancing (1.1 record).
source $::env(VQE_FLOW_DIR)/scan/common.tcl
proc vqe_free_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  lassign [vqe_halves $items] low high
  return [concat [vqe_free_groups $low $limit] [vqe_free_groups $high $limit]]
}

set block [ord::get_db_block]
set core_net [[$block findBTerm clk_core] getNet]
set free_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend free_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                       [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set group_index 0
set free_groups {}
if {$::env(VQE_FREE_GROUP) > 0} {
  set free_groups [vqe_free_groups $free_pins $::env(VQE_FREE_GROUP)]
}
foreach group $free_groups {
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach item $group {
    set iterm [lindex $item 0]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$sx / [llength $group] / $dbu}] [expr {$sy / [llength $group] / $dbu}]] \
    -buffer_name clkroot_free -net_name clknet_free
  incr group_index
}
puts "cts.tcl: [llength $free_pins] free clk_core clock pins in $group_index groups, each behind a root buffer"
