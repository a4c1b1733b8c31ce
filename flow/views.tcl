# ============================================================================
# views.tcl
# Hand-off abstract, constraints, parasitics and timing models
# ============================================================================

# VIEWS_STEP common writes the abstract. The other steps run once per corner,
# each with only that corner's Liberty loaded, because the fast model takes
# the slow clock-to-output when both are loaded: VIEWS_STEP spef extracts the
# corner's parasitics, VIEWS_STEP model writes its timing model and
# VIEWS_STEP sdc its constraints, both from those parasitics. The sdc step
# writes the functional constraints (vqe_<corner>.sdc), or with VIEWS_MODE
# shift those of scan shift (vqe_shift_<corner>.sdc).
#
# The model is written without the ports' driving cells, since
# write_timing_model would count the clock port's driver into every arc.
# That takes about 45 ps of insertion delay off clk_core (11 fF on its port)
# and 3 ps off clk_cfg, so the model session's own report reads the clk_cfg
# to clk_core paths up to 42 ps tighter than sign-off (-39.1 ps at SS in
# r06, on u_csr.lane_enable to a u_load clock gate). Those paths stay inside
# the block and are not in the model. The sdc step reads the constraints
# with the driving cells and reports the slack that sign-off sees.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
set label [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Hand-off scan shift constraints, read as an integrator reads them
# ----------------------------------------------------------------------------
# VIEWS_STEP sdc_read reads the hand-off netlist, the corner's SPEF and the
# shift constraints written by the sdc step, and nothing of the flow's. It
# stops the flow if a register clock pin has no clock, and reports the
# slack that such a session sees.
if {$::env(VIEWS_STEP) eq "sdc_read"} {
  # OpenROAD links a netlist only against cell abstracts; the timing reads
  # Liberty, SPEF and SDC alone.
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $views/vqe.v
  link_design vqe
  read_spef $views/vqe_$label.spef
  read_sdc $views/vqe_shift_$label.sdc
  # A clock pin counts as clocked when a rising clock edge arrives at it.
  # The pin's clocks property is no test: it names the clock behind a gate
  # whose enable is held at 1 although no edge passes the gate.
  report_worst_slack -max
  report_worst_slack -min
  set pins [all_registers -clock_pins]
  set unclocked {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts [format "views.tcl: shift constraints alone: %d register clock pins, %d without a clock arrival" \
          [llength $pins] [llength $unclocked]]
  if {[llength $unclocked]} {
    error "views.tcl: [llength $unclocked] register clock pins without a clock arrival under vqe_shift_$label.sdc, first [lindex $unclocked 0]"
  }
  exit
}

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
# The timing model and the spef are functional; only the sdc step writes
# another mode.
set mode func
if {$::env(VIEWS_STEP) eq "sdc" && [info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
}
if {$mode ni {func shift}} {
  error "views.tcl: unknown VIEWS_MODE $mode"
}
set ::env(VQE_MODE) $mode
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$::env(VIEWS_STEP) eq "common"} {
  write_abstract_lef -bloat_occupied_layers $views/vqe.lef

  # M9 carries only the supply pins, and the obstruction written over the
  # whole layer would hide them from the top's grid, so it is taken out.
  # M8 keeps its obstruction over the block's own straps.
  set file [open $views/vqe.lef]
  set lef [read $file]
  close $file
  set obs [string first "  OBS\n" $lef]
  if {$obs < 0} {
    error "views.tcl: no OBS section in vqe.lef"
  }
  set tail [string range $lef $obs end]
  if {![regsub {\n    LAYER M9 ;\n( +RECT [^\n]*\n)+} $tail "\n" tail]} {
    error "views.tcl: no M9 obstruction in vqe.lef"
  }
  set file [open $views/vqe.lef w]
  puts -nonewline $file "[string range $lef 0 [expr {$obs - 1}]]$tail"
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------
# The extraction has a session of its own, so that the model and the
# constraints of a corner read the same file.
if {$::env(VIEWS_STEP) eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/vqe_$label.spef
  exit
}
read_spef $views/vqe_$label.spef

# ----------------------------------------------------------------------------
# Constraints of one corner
# ----------------------------------------------------------------------------
if {$::env(VIEWS_STEP) eq "sdc"} {
  read_sdc $::env(VQE_SDC)
  if {$mode eq "func"} {
    write_sdc -no_timestamp $views/vqe_$label.sdc
    puts "views.tcl: func mode, slack with the ports' driving cells (constraint session)"
  } else {
    # Port budgets count from the functional mean arrival, as sign-off's
    # shift mode counts them. The shift constraints take the reference pins
    # of the functional constraints of the same corner, written by the step
    # before, so that both files count from one register of each clock even
    # where this session's own mean picks another.
    write_sdc -no_timestamp $views/vqe_${mode}_$label.sdc.tmp
    set file [open $views/vqe_$label.sdc]
    set func_sdc [read $file]
    close $file
    set file [open $views/vqe_${mode}_$label.sdc.tmp]
    set shift_sdc [read $file]
    close $file
    set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
    foreach clock {clk_core clk_cfg} {
      set refs {}
      foreach text [list $func_sdc $shift_sdc] {
        set found {}
        foreach {all name pin} [regexp -all -inline -- $pattern $text] {
          if {$name eq $clock} { dict set found $pin 1 }
        }
        if {[dict size $found] != 1} {
          error "views.tcl: expected one $clock reference pin, found [dict size $found]"
        }
        lappend refs [lindex [dict keys $found] 0]
      }
      lassign $refs func_ref shift_ref
      set shift_sdc [string map [list "\{$shift_ref\}" "\{$func_ref\}"] $shift_sdc]
      puts "views.tcl: $clock budgets count from $func_ref (this session chose $shift_ref)"
    }
    set file [open $views/vqe_${mode}_$label.sdc w]
    puts -nonewline $file $shift_sdc
    close $file
    file delete $views/vqe_${mode}_$label.sdc.tmp
    puts "views.tcl: shift mode, slack with this session's reference registers, not those written"
  }
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# write_timing_model counts the input driving cell into every arc, so the
# model is written from the constraints without it.
rename set_driving_cell vqe_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VQE_SDC)
rename set_driving_cell {}
rename vqe_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

puts "views.tcl: slack without the ports' driving cells (model session)"
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name vqe_$label -cell_name vqe $views/vqe_$label.lib
