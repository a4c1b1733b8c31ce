# ============================================================================
# views_check.tcl
# Two abutted vqe tiles checked from the hand-off views
# ============================================================================

# VIEWS_DIR holds the views, VIEWS_CORNER picks SS or FF and the report goes
# to VIEWS_CHECK_REPORT. VIEWS_LEF replaces vqe.lef of VIEWS_DIR, for the
# negative case. SIGNOFF_REPORT is the sign-off report of the same build and
# SIGNOFF_CONFIG the sign-off configuration that lists the reserved bits.
# The pair's netlist is generated next to the report.
set lines    {}
set failures {}
set clocks   {clk_core clk_cfg}

proc note {text} {
  lappend ::lines $text
  puts $text
}

proc problem {reason {detail ""}} {
  lappend ::failures $reason
  note "FAIL: $reason"
  if {$detail ne ""} {
    note $detail
  }
}

proc finish {} {
  if {[llength $::failures]} {
    set verdict "VIEWS CHECK FAIL: [join $::failures {; }]"
  } else {
    set verdict "VIEWS CHECK PASS"
  }
  note ""
  note $verdict
  if {[info exists ::report_file]} {
    set stream [open $::report_file w]
    puts $stream [join $::lines \n]
    close $stream
  }
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc give_up {reason} {
  problem $reason
  finish
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc um {dbu} {
  format %.3f [expr {$dbu / $::microns}]
}

# Bits of one bus as one name, so that long lists stay readable
proc compress_names {names} {
  set groups [dict create]
  set order {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      if {![dict exists $groups $base]} {
        lappend order $base
      }
      dict lappend groups $base $index
    } else {
      lappend order $name
    }
  }
  set out {}
  foreach base $order {
    if {![dict exists $groups $base]} {
      lappend out $base
      continue
    }
    set runs {}
    set indexes [lsort -integer -unique [dict get $groups $base]]
    set first [lindex $indexes 0]
    set last $first
    foreach index [concat [lrange $indexes 1 end] {{}}] {
      if {$index ne "" && $index == $last + 1} {
        set last $index
        continue
      }
      lappend runs [expr {$first == $last ? $first : "$first:$last"}]
      set first $index
      set last $index
    }
    lappend out "$base\[[join $runs ,]\]"
  }
  return [join $out " "]
}

# Pin shapes in top coordinates, one {layer x0 y0 x1 y1} each. Both tiles
# are placed R0, so a shape only moves by the tile's corner.
proc pin_shapes {inst name} {
  set mterm [[$inst getMaster] findMTerm $name]
  if {$mterm eq "NULL"} {
    return {}
  }
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  return $shapes
}

proc shapes_text {shapes} {
  if {![llength $shapes]} {
    return "no shape"
  }
  set text {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend text "$layer x [um $x0]-[um $x1] y [um $y0]-[um $y1]"
  }
  return [join $text ", "]
}

# Budgets count from the mean clock arrival at the registers, where the
# top's balanced tree also clocks the registers outside. With the clock at
# the tile's pin as time 0, both delays move by that arrival.
proc port_budget {clock pattern budget} {
  set mean $::mean_arrival($clock)
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$budget + $mean}] $inputs
    set_input_delay -clock $clock -min $mean                    $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $outputs
    set_output_delay -clock $clock -min [expr {-$mean}]          $outputs
  }
  foreach port [concat $inputs $outputs] {
    lappend ::budgeted [get_full_name $port]
  }
}

proc port_interface {port} {
  set name [regsub {^u[01]_} $port {}]
  foreach {pattern interface} {idx_* idx ld_* ld res_* res ring_* ring cfg_* cfg
                               scan_* scan test_mode scan rst_* reset} {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  return other
}

# Shortest and longest clock tree of each clock, as the model states them
proc clock_tree_text {liberty} {
  set stream [open $liberty]
  set content [read $stream]
  close $stream
  set text {}
  foreach clock $::clocks {
    set values {}
    set start [string first "pin(\"$clock\")" $content]
    set end [string first "\n    pin(" $content [expr {$start + 1}]]
    if {$end < 0} {
      set end end
    }
    if {$start >= 0} {
      set body [string range $content $start $end]
      foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
                       {KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}]
        if {[regexp $pattern $body -> rise]} {
          lappend values "$kind [format %.1f $rise]"
        }
      }
    }
    if {[llength $values]} {
      lappend text "$clock [join $values {, }]"
    } else {
      lappend text "$clock none"
    }
  }
  return [join $text "; "]
}

# The sections run under catch, so that a Tcl error still ends the report
# with a verdict.
if {[catch {

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {[env_or VIEWS_CHECK_REPORT ""] eq ""} {
  give_up "VIEWS_CHECK_REPORT is not set"
}
set report_file $::env(VIEWS_CHECK_REPORT)
set work [file dirname $report_file]
file mkdir $work

set views  [env_or VIEWS_DIR ""]
set corner [env_or VIEWS_CORNER ""]
set flow   [env_or FLOW_HOME /opt/orfs/flow]
if {$views eq ""} {
  give_up "VIEWS_DIR is not set"
}
if {$corner ni {SS FF}} {
  give_up "VIEWS_CORNER must be SS or FF, not '$corner'"
}
set lef     [env_or VIEWS_LEF $views/vqe.lef]
set liberty $views/vqe_$corner.lib
set signoff_report [env_or SIGNOFF_REPORT ""]
set signoff_config [env_or SIGNOFF_CONFIG signoff/vqe.toml]
if {$signoff_report eq ""} {
  give_up "SIGNOFF_REPORT is not set"
}

set platform $flow/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set buffer_libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]

note "views check, corner $corner"
note "  tech LEF   $tech_lef"
note "  block LEF  $lef"
note "  Liberty    $liberty"
note "  buffer     [join $buffer_libs]"
note "  sign-off   $signoff_report"
note "  reserved   $signoff_config"
if {[llength $buffer_libs] != 1} {
  give_up "expected one INVBUF RVT $corner Liberty in $platform/lib/NLDM, found [llength $buffer_libs]"
}
foreach file [list $tech_lef $lef $liberty $signoff_report $signoff_config] {
  if {![file readable $file]} {
    give_up "missing file $file"
  }
}

# Mean clock arrival at the block's registers
package require json
set stream [open $signoff_report]
set signoff [json::json2dict [read $stream]]
close $stream
if {![dict exists $signoff figures]} {
  give_up "$signoff_report has no figures"
}
foreach clock $clocks {
  set figure clock_arrival_${clock}_func_${corner}_ns
  if {![dict exists $signoff figures $figure]} {
    give_up "$signoff_report lacks the figure $figure"
  }
  set value [dict get $signoff figures $figure]
  if {![string is double -strict $value] || $value <= 0} {
    give_up "$figure in $signoff_report is '$value', not a positive number"
  }
  set mean_arrival($clock) [expr {$value * 1000.0}]
}

# Ports that may go without a timing arc. Tcl has no TOML reader, so
# python3 lists the unread inputs and constant outputs of the allow list.
set reader {
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for entry in config.get("allow", []):
    if entry.get("what") in ("unread_input", "constant_output"):
        for name in entry["names"]:
            print("\t".join((name, entry["what"].replace("_", " "), entry["reason"])))
}
if {[catch {exec python3 -c $reader $signoff_config} allowed]} {
  give_up "cannot read the allow list of $signoff_config: $allowed"
}
set exempt [dict create]
foreach line [split $allowed \n] {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    give_up "unparsed allow entry of $signoff_config: '$line'"
  }
  lassign $fields name what reason
  dict set exempt $name "$what, $reason"
}
if {![dict size $exempt]} {
  give_up "$signoff_config lists no unread input or constant output"
}
foreach name {scan_en test_mode} {
  dict set exempt $name "mode constant, held at 0 in the functional-mode models"
}

read_lef $tech_lef
read_lef $lef
read_liberty [lindex $buffer_libs 0]
read_liberty $liberty

set master [[ord::get_db] findMaster vqe]
if {$master eq "NULL"} {
  give_up "$lef has no macro vqe"
}
if {[llength [get_lib_cells -quiet */vqe]] != 1} {
  give_up "$liberty has no cell vqe"
}

# ----------------------------------------------------------------------------
# Pair netlist
# ----------------------------------------------------------------------------
# Ports come from the LEF. u0 drives the ring of u1 over ring_data and
# ring_side, the clocks are shared and every other pin gets a top port
# named after its instance.
set buses [dict create]
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  lappend signal_pins $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] low high
      set low  [expr {min($low, $index)}]
      set high [expr {max($high, $index)}]
      dict set buses $base [list $low $high $direction]
    } else {
      dict set buses $base [list $index $index $direction]
    }
  } else {
    dict set buses $name [list {} {} $direction]
  }
}

set ring_buses [lsort [dict keys $buses ring_*]]
if {$ring_buses ne {ring_in_data ring_in_side ring_out_data ring_out_side}} {
  give_up "LEF ring buses are '$ring_buses', not ring_in_data, ring_in_side, ring_out_data and ring_out_side"
}

set ports $clocks
set declarations {}
foreach clock $clocks {
  lappend declarations "  input $clock;"
}
set connections(u0) {}
set connections(u1) {}
foreach base [lsort [dict keys $buses]] {
  lassign [dict get $buses $base] low high direction
  set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  if {$base in $clocks} {
    lappend connections(u0) ".$base\($base\)"
    lappend connections(u1) ".$base\($base\)"
  } elseif {[regsub {^ring_out_} $base ring_ net]} {
    lappend declarations "  wire ${range}$net;"
    lappend connections(u0) ".$base\($net\)"
    lappend ports u1_$base
    lappend declarations "  $direction ${range}u1_$base;"
    lappend connections(u1) ".$base\(u1_$base\)"
  } elseif {[regsub {^ring_in_} $base ring_ net]} {
    lappend ports u0_$base
    lappend declarations "  $direction ${range}u0_$base;"
    lappend connections(u0) ".$base\(u0_$base\)"
    lappend connections(u1) ".$base\($net\)"
  } else {
    foreach instance {u0 u1} {
      lappend ports ${instance}_$base
      lappend declarations "  $direction ${range}${instance}_$base;"
      lappend connections($instance) ".$base\(${instance}_$base\)"
    }
  }
}

set netlist $work/vqe_pair_$corner.v
set stream [open $netlist w]
puts $stream "// Generated by scripts/views_check.tcl from $lef"
puts $stream "module vqe_pair ([join $ports {, }]);"
puts $stream [join $declarations \n]
foreach instance {u0 u1} {
  puts $stream "  vqe $instance ([join $connections($instance) {, }]);"
}
puts $stream "endmodule"
close $stream
note "  netlist    $netlist (generated)"

read_verilog $netlist
link_design vqe_pair

# LEF and Liberty must name the same signal pins
set model_pins {}
foreach pin [get_pins u0/*] {
  set name [get_property $pin lib_pin_name]
  if {$name ni {VDD VSS}} {
    lappend model_pins $name
  }
}
set lef_only   [lmap name $signal_pins {if {$name in $model_pins} continue; set name}]
set model_only [lmap name $model_pins {if {$name in $signal_pins} continue; set name}]
note ""
note "pins: [llength $signal_pins] signal pins in the LEF, [llength $model_pins] in the model"
if {[llength $lef_only]} {
  problem "[llength $lef_only] LEF pins missing from the model" "  [compress_names $lef_only]"
}
if {[llength $model_only]} {
  problem "[llength $model_only] model pins missing from the LEF" "  [compress_names $model_only]"
}

# ----------------------------------------------------------------------------
# Model arcs
# ----------------------------------------------------------------------------
# Every pin needs a timing arc of the model, unless it is a reserved bit of
# the allow list or a mode constant.
set arcless {}
set exempt_timed {}
foreach pin [get_pins u0/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in {VDD VSS}} {
    continue
  }
  set arcs 0
  foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
    if {[$edge role] ne "wire"} {
      incr arcs
    }
  }
  if {!$arcs} {
    lappend arcless $name
  } elseif {[dict exists $exempt $name]} {
    lappend exempt_timed $name
  }
}
set exempt_arcless [lmap name $arcless {if {![dict exists $exempt $name]} continue; set name}]
set unexplained    [lmap name $arcless {if {[dict exists $exempt $name]} continue; set name}]
set unknown        [lmap name [dict keys $exempt] {if {$name in $model_pins} continue; set name}]

note ""
note "model arcs: [llength $arcless] pins without a timing arc, [llength $exempt_arcless] of them exempt"
set reasons [dict create]
foreach name $exempt_arcless {
  dict lappend reasons [dict get $exempt $name] $name
}
dict for {reason names} $reasons {
  note "  exempt [compress_names $names]"
  note "    $reason"
}
if {[llength $exempt_timed]} {
  note "  note: exempt but timed by the model, checked as any other port"
  note "    [compress_names $exempt_timed]"
}
if {[llength $unexplained]} {
  problem "[llength $unexplained] pins without a timing arc and without a reason" \
    "  [compress_names $unexplained]"
}
if {[llength $unknown]} {
  problem "[llength $unknown] exempt names are not pins of the model" "  [compress_names $unknown]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set block   [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width   [$master getWidth]
set height  [$master getHeight]
foreach {instance x} [list u0 0 u1 $width] {
  set inst [$block findInst $instance]
  $inst setOrient R0
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
}
set tile0 [$block findInst u0]
set tile1 [$block findInst u1]
note ""
note "placement: u0 at (0, 0) and u1 at ([um $width], 0), both R0, tile [um $width] x [um $height] um"

# ----------------------------------------------------------------------------
# Ring pins at the shared edge
# ----------------------------------------------------------------------------
# A bit meets when a ring_out shape of u0 and a ring_in shape of u1 on the
# same layer both reach the shared edge and overlap in y.
set edge0 [[$tile0 getBBox] xMax]
set edge1 [[$tile1 getBBox] xMin]
set ring_bits 0
set same_range 0
set smallest_overlap {}
set apart {}
foreach base {ring_out_data ring_out_side} {
  lassign [dict get $buses $base] low high
  set partner [regsub {^ring_out_} $base ring_in_]
  for {set index $low} {$index <= $high} {incr index} {
    incr ring_bits
    set out_name "$base\[$index\]"
    set in_name "$partner\[$index\]"
    set out_shapes [pin_shapes $tile0 $out_name]
    set in_shapes [pin_shapes $tile1 $in_name]
    set best {}
    foreach out $out_shapes {
      lassign $out out_layer ox0 oy0 ox1 oy1
      foreach in $in_shapes {
        lassign $in in_layer ix0 iy0 ix1 iy1
        set overlap [expr {min($oy1, $iy1) - max($oy0, $iy0)}]
        if {$out_layer eq $in_layer && $ox1 == $edge0 && $ix0 == $edge1 && $overlap > 0} {
          if {$best eq "" || $overlap > $best} {
            set best $overlap
          }
          if {$oy0 == $iy0 && $oy1 == $iy1} {
            incr same_range
          }
        }
      }
    }
    if {$best eq ""} {
      lappend apart "  u0/$out_name ([shapes_text $out_shapes]) and u1/$in_name ([shapes_text $in_shapes])"
    } elseif {$smallest_overlap eq "" || $best < $smallest_overlap} {
      set smallest_overlap $best
    }
  }
}

note ""
note "ring pins: $ring_bits bits, u0 east edge at x = [um $edge0] um, u1 west edge at x = [um $edge1] um"
if {$edge0 != $edge1} {
  problem "tiles do not abut"
}
if {$ring_bits != 272} {
  problem "LEF ring has $ring_bits bits, the interface datasheet gives 272"
}
if {[llength $apart]} {
  problem "[llength $apart] ring bits do not meet at the shared edge" [join $apart \n]
} else {
  note "  every bit meets on one layer, $same_range with identical y ranges,\
    smallest y overlap [um $smallest_overlap] um"
  note "ring pin check PASS"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Liberty units are ps and fF.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg  -period 2000 -waveform {0 1000} [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# clk_cfg may lead or lag clk_core by 30 ps at the pins, so the paths
# between the two clocks carry that on top of the usual uncertainty.
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  set_clock_uncertainty -from $from -to $to -setup [expr {30 + 30}]
  set_clock_uncertainty -from $from -to $to -hold  [expr {10 + 30}]
}

set clock_ports [get_ports $clocks]
set_input_transition -max 60 $clock_ports
set_input_transition -min 0  $clock_ports
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

set budgeted {}
foreach instance {u0 u1} {
  port_budget clk_core ${instance}_idx_*     450
  port_budget clk_core ${instance}_ld_*      400
  port_budget clk_core ${instance}_res_*     400
  port_budget clk_core ${instance}_ring_*    550
  port_budget clk_cfg  ${instance}_cfg_*     800
  port_budget clk_core ${instance}_scan_*    500
  port_budget clk_core ${instance}_test_mode 500
}

# The models are functional, where the resets are asynchronous and reach
# only their synchronizers. As in the block's functional constraints they
# start at the clock edge, must arrive within one period and have no hold
# check.
foreach instance {u0 u1} {
  port_budget clk_core ${instance}_rst_core_n 0
  port_budget clk_cfg  ${instance}_rst_cfg_n  0
}
set reset_ports [lmap port [get_ports {u0_rst_* u1_rst_*}] {get_full_name $port}]
set_false_path -hold -from [get_ports $reset_ports]

set data_ports {}
set untimed_ok {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $clocks} {
    lappend data_ports $name
  }
  if {[regsub {^u[01]_} $name {}] in $exempt_arcless} {
    lappend untimed_ok $name
  }
}
set unbudgeted [lmap name $data_ports {if {$name in $budgeted} continue; set name}]
if {[llength $unbudgeted]} {
  problem "[llength $unbudgeted] ports have no budget" "  [compress_names $unbudgeted]"
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------
note ""
note "port timing, propagated clocks, clock at the tile pins at 0 ps"
set means [lmap clock $clocks {string cat "$clock [format %.1f $mean_arrival($clock)]"}]
note "  mean arrival at the registers (sign-off report, ps): [join $means {, }]"
note "  model clock tree (rise, ps): [clock_tree_text $liberty]"
note "  clk_cfg against clk_core: 30 ps window added to setup and hold uncertainty"
note "  clock pin transition: 60 ps late, 0 ps early"

set worst [dict create]
foreach path_delay {max min} {
  set kind [dict get {max setup min hold} $path_delay]
  set timed {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set end_name [get_full_name [$path_end pin]]
    set start_name [get_full_name [lindex [[$path_end path] pins] end]]
    if {$end_name in $data_ports} {
      set port $end_name
    } elseif {$start_name in $data_ports} {
      set port $start_name
    } else {
      continue
    }
    lappend timed $port
    set slack [$path_end slack]
    set key [list [port_interface $port] $kind]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack "$start_name to $end_name"]
    }
  }

  set untimed {}
  foreach name $data_ports {
    if {$name in $timed || $name in $untimed_ok} {
      continue
    }
    if {!($path_delay eq "min" && $name in $reset_ports)} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    problem "[llength $untimed] ports without a $kind check" "  [compress_names $untimed]"
  }
}

note [format "  %-10s %-6s %10s  %s" interface check "slack (ps)" "worst path"]
foreach interface {idx ld res ring cfg scan reset other} {
  foreach kind {setup hold} {
    set key [list $interface $kind]
    if {![dict exists $worst $key]} {
      if {$interface ne "other" && !($interface eq "reset" && $kind eq "hold")} {
        problem "no $interface port path timed for $kind"
      }
      continue
    }
    lassign [dict get $worst $key] slack path
    note [format "  %-10s %-6s %10s  %s" $interface $kind [ps $slack] $path]
    if {$slack < 0} {
      problem "$interface port $kind slack [ps $slack] ps"
    }
  }
}

# Exempt outputs without an arc are the only endpoints allowed to go
# unconstrained.
set check_file $work/check_setup_$corner.txt
check_setup -verbose -unconstrained_endpoints > $check_file
set stream [open $check_file]
set check_lines [split [string trim [read $stream]] \n]
close $stream
set unconstrained {}
set stated 0
set unparsed {}
foreach line $check_lines {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set stated $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  } elseif {$line ne ""} {
    lappend unparsed "  $line"
  }
}
set unconstrained_bad [lmap name $unconstrained {if {$name in $untimed_ok} continue; set name}]
note "  [llength $unconstrained] unconstrained endpoints,\
  [expr {[llength $unconstrained] - [llength $unconstrained_bad]}] of them exempt outputs without an arc"
if {[llength $unparsed] || $stated != [llength $unconstrained]} {
  problem "check_setup output not understood" [join $unparsed \n]
}
if {[llength $unconstrained_bad]} {
  problem "[llength $unconstrained_bad] unconstrained endpoints" "  [compress_names $unconstrained_bad]"
}

set check_file $work/check_setup_other_$corner.txt
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
  -generated_clocks > $check_file
set stream [open $check_file]
set check_text [string trim [read $stream]]
close $stream
if {$check_text ne ""} {
  set indented [lmap line [split $check_text \n] {string cat "  " $line}]
  problem "check_setup warnings" [join $indented \n]
} else {
  note "  check_setup: no other warnings"
}

report_checks -path_delay max -group_path_count 20 -fields {cap slew} > $work/ports_setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -fields {cap slew} > $work/ports_hold_$corner.txt

# ----------------------------------------------------------------------------
# Ring link
# ----------------------------------------------------------------------------
# Both tiles receive the clock at the same moment, so the link is timed on
# the arcs as written, clock-to-output of u0 plus setup or hold of u1.
note ""
note "ring link, u0 ring_out to u1 ring_in, propagated clocks"

set ring_nets [get_nets {ring_data* ring_side*}]
foreach path_delay {max min} {
  set kind [dict get {max setup min hold} $path_delay]
  set worst_slack {}
  set worst_name {}
  set ends {}
  foreach path_end [find_timing_paths -path_delay $path_delay -through $ring_nets \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set end_name [get_full_name [$path_end pin]]
    lappend ends $end_name
    set slack [$path_end slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_name $end_name
    }
  }

  set missing {}
  foreach base {ring_in_data ring_in_side} {
    lassign [dict get $buses $base] low high
    for {set index $low} {$index <= $high} {incr index} {
      if {"u1/$base\[$index\]" ni $ends} {
        lappend missing "$base\[$index\]"
      }
    }
  }

  if {$worst_slack eq ""} {
    problem "ring link has no $kind path"
  } else {
    note "  worst $kind slack [ps $worst_slack] ps at $worst_name, [llength $ends] of $ring_bits bits timed"
    if {$worst_slack < 0} {
      problem "ring link $kind slack [ps $worst_slack] ps"
    }
  }
  if {[llength $missing]} {
    problem "[llength $missing] ring bits without a $kind check at u1" "  [compress_names $missing]"
  }
}

report_checks -path_delay max -through $ring_nets -fields {cap slew} > $work/ring_setup_$corner.txt
report_checks -path_delay min -through $ring_nets -fields {cap slew} > $work/ring_hold_$corner.txt

} message]} {
  problem "check stopped: $message"
}
finish
