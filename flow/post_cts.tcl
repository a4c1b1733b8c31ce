# ============================================================================
# post_cts.tcl
# SRAM clocks, clock balance and timing repair
# ============================================================================

# A net is on the register tree if only buffers lie between it and the clock
# port, so no clock gate or inverter stands in front of an SRAM.
proc vqe_plain_clock_net {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc vqe_net_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM joins the nearest leaf net of the register tree, whose latency
# the tree builder balanced with the flops that launch into the SRAM. An SRAM
# clock pin loads 25 fF, so each gets its own buffer beside the macro. That
# buffer also clocks the SRAM a little after its input flops, which helps the
# 50 ps of hold that its inputs need.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

set plain_leaves {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && ![dict exists $plain_leaves [$net getName]]} {
    dict set plain_leaves [$net getName] [vqe_plain_clock_net $net clk_core]
  }
}

foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set entry [lsearch -exact -index 0 -inline $::vqe_sram_clocks $name]
  if {[lindex $entry 1] ne "clk_core"} {
    error "post_cts.tcl: $name was not clocked by clk_core before the tree"
  }
  set clock_pin [$inst findITerm clk]
  set pin_box   [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

  set best 1e30
  dict for {net_name plain} $plain_leaves {
    if {!$plain} {
      continue
    }
    lassign [vqe_net_centre [$block findNet $net_name]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set chosen $net_name
    }
  }
  $clock_pin connect [$block findNet $chosen]
  estimate_parasitics -placement

  # The buffer goes 3 um out from the pin edge of the macro.
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMax] / double($dbu) + 3.0}]
  } else {
    set buffer_x [expr {[$macro_box xMin] / double($dbu) - 3.0}]
  }
  set buffer_y [expr {$pin_y / $dbu}]
  set sram_clock [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  insert_buffer -load_pins $sram_clock -buffer_cell BUFx8_ASAP7_75t_L \
    -location [list $buffer_x $buffer_y] -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "post_cts.tcl: %s clock from %s, leaf %.1f um away" $name $chosen [expr {$best / $dbu}]]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk_cfg against clk_core
# ----------------------------------------------------------------------------
source $::env(VQE_FLOW_DIR)/clock_balance.tcl

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only now.
# ORFS has unset SDC_FILE by this stage, so the SDC comes by its own name.
set ::clock_tree_built 1
read_sdc $::env(VQE_SDC)
estimate_parasitics -placement

# Scan links between flops of different gated branches need a hold buffer
# each, about one per chain link, which is more than the default cap of 20%
# of the instances.
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack after repair
# ----------------------------------------------------------------------------
# The stage's own metrics were taken before this hook.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene {slow fast} {
  puts "post_cts.tcl: worst setup and hold at $scene"
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
}
