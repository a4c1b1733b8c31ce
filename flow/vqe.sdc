# ============================================================================
# vqe.sdc
# Armavir-VQE constraints, functional and scan shift modes
# ============================================================================

# Times are in ps and loads in fF (ASAP7 Liberty units). VQE_MODE selects the
# mode: func (default), shift, or flow. The flow mode is func with scan_en
# left free, so that the flow buffers the scan enable and repairs hold on
# the shift paths too.
set mode func
if {[info exists ::env(VQE_MODE)]} {
  set mode $::env(VQE_MODE)
}
if {$mode ni {func shift flow}} {
  error "vqe.sdc: unknown VQE_MODE $mode"
}

set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
set cfg_period  [expr {2 * $core_period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_cfg is clk_core divided by two outside the block, rising edges aligned,
# so the two clocks are timed together as synchronous.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Clock window at the pins
# ----------------------------------------------------------------------------
# The two clocks meet at the block's pins from the top's trees, and clk_cfg
# passes the top's divider first, so its edge at the pin leads or lags that
# of clk_core by the top's skew between the two pins. The specification's
# clocking section bounds that offset to 30 ps either way. A lead or a lag of
# clk_cfg tightens the setup check of paths from one clock to the other in
# one direction and the hold check in the other, so both ends are covered by
# adding the window to the uncertainty of paths between the clocks, in both
# directions and both modes. Paths within one clock and the port budgets,
# which count from the clock that each port receives, keep their own values.
set clock_window 30
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  set_clock_uncertainty -from $from -to $to -setup [expr {30 + $clock_window}]
  set_clock_uncertainty -from $from -to $to -hold  [expr {10 + $clock_window}]
}

# Each clock pin receives an edge from a leaf of the top's tree, between
# the slow edge of a BUFx2, about the kit's 60 ps clock pin slew limit that
# the top's tree meets at its sinks, and the sharp edge of a BUFx8. The late
# end of every path sees the slow edge and the early end the sharp one, so a
# path between the clocks is timed with one edge of each kind.
set clock_ports [get_ports {clk_core clk_cfg}]
set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -min -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  # Functional mode holds every scan mux on its data input and every clock
  # gate on its functional enable.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes the resets through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
  # The flow times functional and shift paths together, resets synchronized.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en reaches the SE pin of every scan register and every clock gate.
  # It changes only between shift and capture, at the shift clock, and the
  # shift mode times it there against its port budget. The flow times at the
  # functional clock, where its budget does not apply, so its paths are left
  # untimed here: its tree is built by scan/enable_tree.tcl, and repair keeps
  # the net within slew and capacitance, without a hold buffer on every SE
  # pin. The shift mode's hold checks at the SE pins are met by the tree's
  # own delay (sign-off, shift mode).
  set_false_path -from [get_ports scan_en]
  # Repair keeps every net to 32 loads. In r10 a placement buffer drove 98
  # mux inputs over a long net, whose far end read 0.317 ns of slew at FF
  # after extraction (limit 0.32), although the repair after global routing
  # keeps a 20% slew margin.
  set_max_fanout 32 [current_design]
} else {
  # Shift mode takes each synchronized reset straight from its reset input,
  # which the tester holds inactive in shift and drives in capture.
  set_case_analysis 1 [get_ports test_mode]
  # scan_en is not held here: it is timed from its port with the scan port
  # budget below, so that its tree reaches every scan register's SE pin and
  # every clock gate's SE pin within the shift cycle in which it changes
  # between shift and capture. Both inputs of every scan mux and the gates'
  # functional enables are then timed at the shift clock.
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram Liberty has a typical view only, so its delays get twice the
# cell derate at the slow and fast corners alike.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The clock ports have their own driving cells above.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before.
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]

proc port_budget {clock_words pattern delay} {
  set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay  {*}$clock_words -max $delay $inputs
    set_input_delay  {*}$clock_words -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $delay $outputs
    set_output_delay {*}$clock_words -min 0      $outputs
  }
}

# clk_core interfaces
port_budget $core idx_*  450
port_budget $core ld_*   400
port_budget $core res_*  400
port_budget $core ring_* 550

# clk_cfg register file
port_budget $cfg cfg_* 800

# Scan ports take half of the clk_core period in either mode. test_mode is
# constant in each mode and scan_en in the functional mode; both carry the
# same budget.
set scan_budget [expr {$core_period / 2}]
port_budget $core scan_*    $scan_budget
port_budget $core test_mode $scan_budget

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  # In test mode each reset input passes the bypass of its synchronizer and
  # reaches every register that its reset clears, so it is timed as a scan
  # input of its own clock, hold included. The test procedure changes it
  # only in shift cycles away from capture.
  port_budget $core rst_core_n $scan_budget
  port_budget $cfg  rst_cfg_n  $scan_budget
  # The reset input also reaches the first stage of its synchronizer. In
  # test mode the synchronized reset is the input itself, the stages feed
  # only the bypass mux in vqe_sync, and neither is on a chain, so what the
  # first stage takes is never seen. Its hold check is left out, as in
  # function, and setup stays timed.
  set_false_path -hold -from [get_ports rst_core_n] -to [get_cells u_core_reset_sync.stage1_q*]
  set_false_path -hold -from [get_ports rst_cfg_n]  -to [get_cells u_cfg_reset_sync.stage1_q*]
} else {
  # rst_core_n is asynchronous and only reaches the first stage of its
  # synchronizer, so it gets a wire bound of one functional clk_core period.
  # The input delay of 0 only gives the path a start, so that its endpoint
  # counts as constrained.
  set_input_delay {*}$core 0 [get_ports rst_core_n]
  set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
  # rst_core_n has no hold relation to clk_core, its synchronizer absorbs it.
  set_false_path -hold -from [get_ports rst_core_n]

  # rst_cfg_n is asynchronous and only reaches the first stage of its
  # synchronizer, so it gets a wire bound of one functional clk_cfg period.
  set_input_delay {*}$cfg 0 [get_ports rst_cfg_n]
  set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_cfg_n]
  # rst_cfg_n has no hold relation to clk_cfg, its synchronizer absorbs it.
  set_false_path -hold -from [get_ports rst_cfg_n]
}
