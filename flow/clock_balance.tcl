# ============================================================================
# clock_balance.tcl
# Delay on the clk_cfg root to match clk_core
# ============================================================================

# The register file is clocked by both clocks. clk_cfg has a small tree, so
# buffers go on its root until its insertion delay at the register file meets
# that of clk_core there. Both corners are loaded, so the slow figure is the
# late arrival and the fast figure the early one.
proc vqe_register_file_latency {clock side} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_csr.* [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_${side}_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "clock_balance.tcl: no register file pin on $clock"
  }
  return [expr {$total / $count}]
}

proc vqe_clock_gap {} {
  set slow [expr {[vqe_register_file_latency clk_core max] - [vqe_register_file_latency clk_cfg max]}]
  set fast [expr {[vqe_register_file_latency clk_core min] - [vqe_register_file_latency clk_cfg min]}]
  return [list $slow $fast]
}

set block     [ord::get_db_block]
set match     $::env(VQE_CLOCK_MATCH_PS)
set root_port [$block findBTerm clk_cfg]
set port_box  [$root_port getBBox]
set dbu       [$block getDbUnitsPerMicron]
set location  [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                    [expr {[$port_box yMax] / double($dbu) + 1.0}]]

# Each buffer is kept only while it brings the worse corner closer.
set steps {0.0 0.0}
set added 0
lassign [vqe_clock_gap] slow fast
puts [format "clock_balance.tcl: clk_core - clk_cfg at the register file %.1f ps slow, %.1f ps fast" $slow $fast]
while {$added < 40} {
  lassign $steps step_slow step_fast
  if {$slow <= 0 || $fast <= 0} {
    break
  }
  if {$added > 0 && max(abs($slow - $step_slow), abs($fast - $step_fast)) >= max($slow, $fast)} {
    break
  }
  if {$added == 0 && max($slow, $fast) <= $match / 2.0} {
    break
  }
  # Buffer and net take different stems, since both get the same number and
  # Verilog allows no net and instance of one name.
  insert_buffer -net [[$root_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location $location -buffer_name clk_cfg_delay -net_name clk_cfg_delayed
  incr added
  estimate_parasitics -placement
  lassign [vqe_clock_gap] new_slow new_fast
  set steps [list [expr {$slow - $new_slow}] [expr {$fast - $new_fast}]]
  set slow $new_slow
  set fast $new_fast
  puts [format "clock_balance.tcl: buffer %d, gap %.1f ps slow, %.1f ps fast" $added $slow $fast]
}

if {max(abs($slow), abs($fast)) > $match} {
  utl::warn FLW 9001 [format "clk_cfg is %.1f ps slow and %.1f ps fast off clk_core at the register file" $slow $fast]
}
puts [format "clock_balance.tcl: %d buffers on the clk_cfg root, gap %.1f ps slow, %.1f ps fast" $added $slow $fast]
