# ============================================================================
# clock_balance.tcl
# Port register and clk_cfg clock balance
# ============================================================================

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers on
# port paths, and sign-off holds each of them within 50 ps of that mean. The
# tree builder balances its branches before the leaves and nodes are moved
# and split above, so some branches end early: in r11 the second ring stage
# read 67.5 ps before the mean at the slow corner on the placement estimate,
# and the ring_in paths to the first stage's clock gate enables missed setup
# by 31.5 ps, since those gates were clocked early as well. The earliest
# group of port registers gets a buffer in front of it, one at a time, until
# every group is within VQE_PORT_SKEW_PS of the mean. A group is every
# register behind one clock gate, so that the gate moves with its registers,
# or else one leaf of the free tree. A group is passed over when the buffer
# would push one of its registers that far past the mean.
proc vqe_port_register_pins {} {
  # The clock, reset and test ports start no interface path. scan_en reaches
  # every SE pin, the clock gates' too, and in test mode each reset reaches
  # every register that it clears, so their fanout would take in almost all.
  set skip {clk_core clk_cfg rst_core_n rst_cfg_n scan_en test_mode}
  set cells {}
  foreach port [all_inputs] {
    if {[get_name $port] in $skip} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set cells [get_full_name $cell] $cell
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for {name cell} $cells {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $pin] != 1} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "clk_core"} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock_balance.tcl: no port register on clk_core"
  }
  return $pins
}

# The clock pin that a group's buffer goes in front of: the clock gate above
# the register's leaf, or the leaf buffer's input on the free tree.
proc vqe_group_pin {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set leaf [get_cells -of_objects $driver]
  set cell $leaf
  while {1} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      return ""
    }
    set above [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $above] != 1} {
      break
    }
    set cell [get_cells -of_objects $above]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
  }
  return [get_pins -of_objects $leaf -filter "direction == input"]
}

# {group pin {earliest latest}} and the mean, at the slow corner
proc vqe_port_register_groups {pins} {
  set total 0.0
  set groups {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    set group [vqe_group_pin $pin]
    if {$group eq ""} {
      continue
    }
    set name [get_full_name $group]
    set ::vqe_group_pins($name) $group
    if {[dict exists $groups $name]} {
      lassign [dict get $groups $name] early late
      dict set groups $name [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    } else {
      dict set groups $name [list $arrival $arrival]
    }
  }
  return [list $groups [expr {$total / [llength $pins]}]]
}

set port_pins  [vqe_port_register_pins]
set port_limit $::env(VQE_PORT_SKEW_PS)
# A group that ends late is lifted one stage up the tree: its pin moves
# from the buffer that drives it onto that buffer's input net. A clock gate
# that hangs on a buffer which vqe_place_leaf_buffers puts beside the sinks
# of a tree node ends a stage (about 25 ps) late, and 64 load skid registers
# behind one such gate are port registers. The move is kept only if it
# brings the group's latest register closer to the mean and its earliest
# one stays within the limit; a buffer left without loads is removed. Late
# groups go first, so that the early ones are delayed against the final
# mean.
proc vqe_lift_group {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set buffer [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $buffer ref_name]]} {
    return ""
  }
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set above [get_nets -of_objects $input]
  if {[llength $input] != 1 || [llength $above] != 1} {
    return ""
  }
  disconnect_pin [get_full_name $net] $pin
  connect_pin [get_full_name $above] $pin
  return [list $net $above $buffer]
}

proc vqe_lower_group {pin moved} {
  lassign $moved net above buffer
  disconnect_pin [get_full_name $above] $pin
  connect_pin [get_full_name $net] $pin
}

set lifted 0
set passed {}
while {$lifted < 20} {
  lassign [vqe_port_register_groups $port_pins] groups mean
  set latest ""
  dict for {name times} $groups {
    lassign $times early late
    if {$name ni $passed && ($latest eq "" || $late > $latest_time)} {
      set latest $name
      set latest_time $late
    }
  }
  if {$latest eq "" || $latest_time <= $mean + $port_limit} {
    break
  }
  set pin $::vqe_group_pins($latest)
  set moved [vqe_lift_group $pin]
  if {$moved eq ""} {
    puts "clock_balance.tcl: group at $latest has no buffer to lift it past, passed over"
    lappend passed $latest
    continue
  }
  estimate_parasitics -placement
  lassign [vqe_port_register_groups $port_pins] new_groups new_mean
  lassign [dict get $new_groups $latest] new_early new_late
  if {abs($new_late - $new_mean) >= $latest_time - $mean || $new_early < $new_mean - $port_limit} {
    vqe_lower_group $pin $moved
    estimate_parasitics -placement
    puts [format "clock_balance.tcl: group at %s, %+.1f ps from the mean, lift would give %+.1f to %+.1f ps, passed over" \
            $latest [expr {$latest_time - $mean}] [expr {$new_early - $new_mean}] [expr {$new_late - $new_mean}]]
    lappend passed $latest
    continue
  }
  set buffer [lindex $moved 2]
  set name [get_full_name $buffer]
  puts [format "clock_balance.tcl: group at %s lifted past %s, %+.1f ps from the mean, now %+.1f to %+.1f ps" \
          $latest $name [expr {$latest_time - $mean}] [expr {$new_early - $new_mean}] [expr {$new_late - $new_mean}]]
  set below [lindex $moved 0]
  if {![llength [get_pins -quiet -of_objects $below -filter "direction == input"]]} {
    disconnect_pin [get_full_name $below] [get_pins -of_objects $buffer -filter "direction == output"]
    disconnect_pin [get_full_name [lindex $moved 1]] [get_pins -of_objects $buffer -filter "direction == input"]
    delete_instance $buffer
    delete_net $below
    estimate_parasitics -placement
    puts "clock_balance.tcl: $name left without loads, removed"
  }
  incr lifted
}

puts [format "clock_balance.tcl: %d groups of port registers lifted" $lifted]

set delayed    0
set passed     {}
while {$delayed < 40} {
  lassign [vqe_port_register_groups $port_pins] groups mean
  set earliest ""
  dict for {name times} $groups {
    lassign $times early late
    if {$name ni $passed && ($earliest eq "" || $early < $earliest_time)} {
      set earliest $name
      set earliest_time $early
      set earliest_late $late
    }
  }
  if {$earliest eq "" || $earliest_time >= $mean - $port_limit} {
    break
  }

  # A BUFx4 in front of a group adds about 20 ps at the slow corner.
  if {$earliest_late + 20.0 > $mean + $port_limit} {
    puts "clock_balance.tcl: group at $earliest passed over"
    lappend passed $earliest
    continue
  }
  puts [format "clock_balance.tcl: group at %s, %+.1f to %+.1f ps from the mean, delayed" \
          $earliest [expr {$earliest_time - $mean}] [expr {$earliest_late - $mean}]]
  set pin $::vqe_group_pins($earliest)
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clkbuf_port_delay -net_name clknet_port_delay
  estimate_parasitics -placement
  incr delayed
}
lassign [vqe_port_register_groups $port_pins] groups mean
set spread {}
dict for {name times} $groups {
  lappend spread [expr {[lindex $times 0] - $mean}] [expr {[lindex $times 1] - $mean}]
}
puts [format "clock_balance.tcl: %d groups of port registers delayed, port registers %+.1f to %+.1f ps from the mean" \
        $delayed [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------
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
