# ============================================================================
# integration_figures.tcl
# Outline, pins, clocks and scan figures for chip integration
# ============================================================================

# openroad -no_splash -no_init -threads 2 -exit scripts/integration_figures.tcl
# with FLOW_HOME, INTEGRATION_ODB (routed database), INTEGRATION_CORNER (SS or
# FF) and INTEGRATION_SPEF (that corner's extraction) set. VQE_SDC overrides
# flow/vqe.sdc. Every figure that cannot be measured ends the session with
# exit status 1.

proc fail {message} {
  puts "integration_figures: FAIL $message"
  exit 1
}

proc title {text} {
  puts ""
  puts $text
  puts [string repeat - [string length $text]]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {INTEGRATION_ODB INTEGRATION_CORNER INTEGRATION_SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(INTEGRATION_CORNER)
if {$corner ni {SS FF}} {
  fail "INTEGRATION_CORNER is $corner, not SS or FF"
}
set project  [file normalize [file join [file dirname [info script]] ..]]
set sdc_file $project/flow/vqe.sdc
if {[info exists ::env(VQE_SDC)] && $::env(VQE_SDC) ne ""} {
  set sdc_file $::env(VQE_SDC)
}
set config_file $project/flow/config.mk
foreach file [list $::env(INTEGRATION_ODB) $::env(INTEGRATION_SPEF) $sdc_file $config_file] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The file list is the platform's, for the threshold voltages of the flow:
# WC for SS and BC for FF. The fakerams have one typical view that serves at
# every corner.
proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

set config [read_text $config_file]
if {![regexp -line {^export ASAP7_USE_VT\s*=\s*(.+)$} $config -> threshold_voltages]} {
  fail "no ASAP7_USE_VT in $config_file"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform [string map [list "\\\n" " "] [read_text $platform_dir/config.mk]]
set template [dict get {SS WC FF BC} $corner]_NLDM_LIB_FILES_T
if {![regexp -line "^export $template\\s*=(.+)\$" $platform -> names]} {
  fail "no $template in $platform_dir/config.mk"
}
set libraries {}
foreach vt $threshold_voltages {
  foreach name $names {
    lappend libraries [string map [list {$(LIB_DIR)} $platform_dir/lib/NLDM \
                                      PLACEHOLDERVT $vt] $name]
  }
}
set sram_libraries [regexp -all -inline {fakeram[A-Za-z0-9_]*\.lib} $config]
if {![llength $sram_libraries]} {
  fail "no fakeram Liberty file in $config_file"
}
foreach name [lsort -unique $sram_libraries] {
  lappend libraries $platform_dir/lib/NLDM/$name
}

suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $::env(INTEGRATION_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(INTEGRATION_ODB) holds no block"
}
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_width  [$die xMax]
set die_height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die of $design does not start at the origin"
}

puts "integration_figures: $design at $corner"
puts "  database    $::env(INTEGRATION_ODB)"
puts "  parasitics  $::env(INTEGRATION_SPEF)"
puts "  constraints $sdc_file (VQE_MODE func)"
puts "  Liberty     [llength $libraries] files, ASAP7 $threshold_voltages at $corner"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set row_heights {}
set site_widths {}
set row_ys      {}
foreach row [$block getRows] {
  set site [$row getSite]
  dict set row_heights [um [$site getHeight]] 1
  dict set site_widths [um [$site getWidth]] 1
  dict set row_ys [[$row getBBox] yMin] 1
}
if {[dict size $row_heights] != 1 || [dict size $site_widths] != 1} {
  fail "rows of several sites: heights [dict keys $row_heights], widths [dict keys $site_widths]"
}
set row_height [dict keys $row_heights]
set site_width [dict keys $site_widths]
set row_ys     [lsort -integer [dict keys $row_ys]]
set row_pitches {}
foreach lower [lrange $row_ys 0 end-1] upper [lrange $row_ys 1 end] {
  dict set row_pitches [um [expr {$upper - $lower}]] 1
}

title "Outline"
puts [format "  %-22s %s x %s um" die [um $die_width] [um $die_height]]
puts [format "  %-22s %s x %s um, origin %s %s" core \
        [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]] \
        [um [$core xMin]] [um [$core yMin]]]
puts [format "  %-22s west %s, south %s, east %s, north %s um" "die edge to core" \
        [um [$core xMin]] [um [$core yMin]] \
        [um [expr {$die_width - [$core xMax]}]] [um [expr {$die_height - [$core yMax]}]]]
puts [format "  %-22s %d rows, height %s um, pitch %s um" rows [llength $row_ys] $row_height \
        [join [dict keys $row_pitches] /]]
puts [format "  %-22s %s um, %d sites a row" site $site_width \
        [expr {round(([$core xMax] - [$core xMin]) / ($site_width * $dbu))}]]
set die_sites [expr {$die_width / ($site_width * $dbu)}]
set die_rows  [expr {$die_height / ($row_height * $dbu)}]
if {abs($die_sites - round($die_sites)) > 1e-6 || abs($die_rows - round($die_rows)) > 1e-6} {
  fail [format "die of %.3f by %.3f sites and rows is off the site grid" $die_sites $die_rows]
}
puts [format "  %-22s %d sites by %d rows" "die on the site grid" [expr {round($die_sites)}] \
        [expr {round($die_rows)}]]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
title "Supply pins"
puts [format "  %-4s %-5s %6s %7s %7s %9s %9s %9s %9s %9s" net layer shapes width pitch \
        "west x" "centre x" "east gap" "south gap" "north gap"]
set supply_nets 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {![llength $shapes]} {
    fail "supply port [$bterm getName] has no pin shape"
  }
  set shapes [lsort -integer -index 0 $shapes]
  set widths  {}
  set pitches {}
  set spans   {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    dict set widths [um [expr {min($x1 - $x0, $y1 - $y0)}]] 1
    dict set spans "$y0 $y1" 1
  }
  foreach left [lrange $shapes 0 end-1] right [lrange $shapes 1 end] {
    dict set pitches [um [expr {[lindex $right 0] - [lindex $left 0]}]] 1
  }
  if {[dict size $widths] != 1 || [dict size $pitches] > 1 || [dict size $spans] != 1} {
    fail "supply pins of [$bterm getName] differ in width, pitch or extent"
  }
  lassign [lindex $shapes 0] x0 y0 x1 y1
  set east [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 2 }]]
  set pitch -
  if {[dict size $pitches]} {
    set pitch [dict keys $pitches]
  }
  puts [format "  %-4s %-5s %6d %7s %7s %9s %9s %9s %9s %9s" [$bterm getName] [join [dict keys $layers] /] \
          [llength $shapes] [dict keys $widths] $pitch [um $x0] [um [expr {($x0 + $x1) / 2.0}]] \
          [um [expr {$die_width - $east}]] [um $y0] [um [expr {$die_height - $y1}]]]
  incr supply_nets
}
if {$supply_nets < 2} {
  fail "$supply_nets supply ports in $design"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signal wire is summed from the routed paths, and supply is counted in the
# grid's shapes (vias left out).
set wire_length {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set last  {}
  set layer {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        dict incr wire_length $layer [expr {abs([lindex $point 0] - [lindex $last 0])
                                            + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
if {![dict size $wire_length]} {
  fail "$design has no routed signal wire in $::env(INTEGRATION_ODB)"
}

# Supply shapes by layer
set supply_shapes {}
set supply_boxes  {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict incr supply_shapes [[$box getTechLayer] getName]
      lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

title "Routing layers"
puts [format "  %-5s %16s %14s" layer "signal wire um" "supply shapes"]
set signal_layers {}
set supply_only   {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name   [$layer getName]
  set length [expr {[dict exists $wire_length $name] ? [dict get $wire_length $name] : 0}]
  set shapes [expr {[dict exists $supply_shapes $name] ? [dict get $supply_shapes $name] : 0}]
  puts [format "  %-5s %16.3f %14d" $name [expr {double($length) / $dbu}] $shapes]
  if {$length > 0} {
    lappend signal_layers $name
  } elseif {$shapes > 0} {
    lappend supply_only $name
  }
}
puts "  routed signal wire on [join $signal_layers {, }]; supply without signal wire on [join $supply_only {, }]"

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
# Distance from each die edge to the nearest standard cell, macro and supply
# shape
proc edge_gaps {box} {
  lassign $box x0 y0 x1 y1
  return [list $x0 $y0 [expr {$::die_width - $x1}] [expr {$::die_height - $y1}]]
}

set nearest {cell {} macro {} supply {}}
foreach kind {cell macro supply} {
  dict set nearest $kind [list $die_width $die_height $die_width $die_height]
}
foreach inst [$block getInsts] {
  set box  [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  set gaps [edge_gaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  dict set nearest $kind [lmap old [dict get $nearest $kind] new $gaps { expr {min($old, $new)} }]
}
foreach box $supply_boxes {
  dict set nearest supply [lmap old [dict get $nearest supply] new [edge_gaps $box] { expr {min($old, $new)} }]
}

title "Edges, distance from the die edge (um)"
puts [format "  %-14s %9s %9s %9s %9s" "nearest" west south east north]
foreach kind {cell macro supply} label {"standard cell" macro "supply shape"} {
  puts [format "  %-14s %9s %9s %9s %9s" $label {*}[lmap gap [dict get $nearest $kind] { um $gap }]]
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Each port by edge, layer and its centre along the edge
proc interface_of {name} {
  regsub {\[[0-9]+\]$} $name {} bus
  if {[regexp {^(idx|ld|res|cfg)_} $bus -> prefix]} {
    return ${prefix}_*
  }
  if {[regexp {^(ring_in|ring_out)_} $bus -> prefix]} {
    return ${prefix}_*
  }
  return $bus
}

set pins {}
set pin_sizes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$y1 == $die_height} {
    set edge north
    set along [expr {($x0 + $x1) / 2.0}]
  } elseif {$y0 == 0} {
    set edge south
    set along [expr {($x0 + $x1) / 2.0}]
  } elseif {$x0 == 0} {
    set edge west
    set along [expr {($y0 + $y1) / 2.0}]
  } elseif {$x1 == $die_width} {
    set edge east
    set along [expr {($y0 + $y1) / 2.0}]
  } else {
    fail "port $name does not touch the die edge"
  }
  set layer [[$box getTechLayer] getName]
  dict set pins $name [list $edge $layer $along]
  set across [expr {$edge in {north south} ? $x1 - $x0 : $y1 - $y0}]
  set depth  [expr {$edge in {north south} ? $y1 - $y0 : $x1 - $x0}]
  dict set pin_sizes "$layer [um $across] [um $depth]" 1
}
if {![dict size $pins]} {
  fail "$design has no signal ports"
}

# Groups by interface and edge
set groups {}
dict for {name pin} $pins {
  lassign $pin edge layer along
  dict lappend groups [list [interface_of $name] $edge] [list $along $name $layer]
}
set rows {}
dict for {key members} $groups {
  lassign $key interface edge
  set members [lsort -real -index 0 $members]
  set layers  [lsort -unique [lmap member $members { lindex $member 2 }]]
  set names   [lmap member $members { lindex $member 1 }]
  set order   [expr {$names eq [lsort -dictionary $names] ? "by name" : "mixed"}]
  set steps   {}
  foreach layer $layers {
    set on_layer [lsearch -all -inline -index 2 -exact $members $layer]
    foreach lower [lrange $on_layer 0 end-1] upper [lrange $on_layer 1 end] {
      lappend steps [expr {[lindex $upper 0] - [lindex $lower 0]}]
    }
  }
  set pitch -
  if {[llength $steps]} {
    set pitch [um [tcl::mathfunc::min {*}$steps]]
  }
  lappend rows [list [lsearch {north south west east} $edge] [lindex $members 0 0] $interface $edge \
                  [llength $members] [join $layers /] [lindex $members 0] [lindex $members end] $order $pitch]
}

title "Signal pins, centre along the edge and smallest pitch on a layer (um)"
puts [format "  %-12s %-6s %5s %-6s %9s %9s %7s %-8s %s" interface edge pins layer from to pitch order \
        "first .. last"]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row - - interface edge count layers first last order pitch
  puts [format "  %-12s %-6s %5d %-6s %9s %9s %7s %-8s %s .. %s" $interface $edge $count $layers \
          [um [lindex $first 0]] [um [lindex $last 0]] $pitch $order [lindex $first 1] [lindex $last 1]]
}
foreach size [lsort [dict keys $pin_sizes]] {
  lassign $size layer across depth
  puts "  pin shape on $layer: $across um wide, $depth um deep from the die edge"
}

# ----------------------------------------------------------------------------
# Ring alignment
# ----------------------------------------------------------------------------
# ring_in[i] on the west edge must meet ring_out[i] of the west neighbour,
# which sits at the same height and layer on its east edge.
set compared 0
set worst    0.0
set worst_pin -
set off_layer {}
dict for {name pin} $pins {
  if {![string match ring_in_* $name]} {
    continue
  }
  set partner [string map {ring_in_ ring_out_} $name]
  if {![dict exists $pins $partner]} {
    fail "$name has no $partner"
  }
  lassign $pin edge layer along
  lassign [dict get $pins $partner] partner_edge partner_layer partner_along
  if {$edge ne "west" || $partner_edge ne "east"} {
    fail "$name is on the $edge edge and $partner on the $partner_edge edge"
  }
  if {$layer ne $partner_layer} {
    lappend off_layer $name
  }
  set difference [expr {abs($along - $partner_along)}]
  if {$difference > $worst || $worst_pin eq "-"} {
    set worst $difference
    set worst_pin $name
  }
  incr compared
}
set ring_outputs [llength [lsearch -all -glob [dict keys $pins] ring_out_*]]
if {!$compared || $compared != $ring_outputs} {
  fail "$compared ring inputs against $ring_outputs ring outputs"
}

title "Ring alignment"
puts [format "  %d bits, worst |y(ring_in) - y(ring_out)| %s um (%s), %d on different layers" \
        $compared [um $worst] $worst_pin [llength $off_layer]]
if {$worst > 0 || [llength $off_layer]} {
  fail "ring pins do not line up: worst [um $worst] um, layers differ on [join [lrange $off_layer 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc tree_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc inverting {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

# Chain ends behind NET, through buffers and inverters: {iterm-or-bterm parity}
proc chain_ends {net} {
  set found {}
  set waiting [list [list $net 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net parity
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $parity]
      } elseif {[tree_cell $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend waiting [list $output [expr {$parity ^ [inverting $master]}]]
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through clock gates, buffers and
# inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[tree_cell [$inst getMaster]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return -
}

set chained {}
set chains  {}
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
  }
  set flops    {}
  set polarity 0
  set clocks   {}
  while {1} {
    set ends [chain_ends $net]
    if {[llength $ends] != 1} {
      fail "chain $chain reaches [llength $ends] scan inputs after [llength $flops] registers"
    }
    lassign [lindex $ends 0] end parity
    set polarity [expr {$polarity ^ $parity}]
    if {[string match *dbBTerm* $end]} {
      if {[$end getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$end getName]"
      }
      break
    }
    set inst [$end getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $chained $name]} {
      fail "chain $chain reaches $name a second time"
    }
    dict set chained $name $chain
    lappend flops $name
    dict set clocks [clock_source [$inst findITerm CLK]] 1
    set qn [$inst findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
      fail "chain $chain stops at [$inst getName], which has no QN net"
    }
    set polarity [expr {$polarity ^ 1}]
    set net [$qn getNet]
  }
  if {[dict size $clocks] != 1 || [dict keys $clocks] ni {clk_core clk_cfg}} {
    fail "chain $chain is clocked from [join [dict keys $clocks] {, }]"
  }
  lappend chains [list $chain [llength $flops] [dict keys $clocks] \
                    [expr {$polarity ? "inverting" : "direct"}] \
                    [lindex [dict get $pins scan_in\[$chain\]] 2] [lindex [dict get $pins scan_out\[$chain\]] 2] \
                    [lindex $flops 0] [lindex $flops end]]
}
if {![llength $chains]} {
  fail "$design has no scan_in\[0\]"
}

# Registers off the chains
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend registers [string map {\\ {}} [$inst getName]]
  }
}
set loose {}
foreach name $registers {
  if {![dict exists $chained $name]} {
    lappend loose $name
  }
}

title "Scan chains"
puts [format "  %5s %7s %-9s %-10s %9s %9s  %s" chain length clock polarity "in x" "out x" \
        "first .. last register"]
foreach entry $chains {
  lassign $entry chain length clock polarity in_x out_x first last
  puts [format "  %5d %7d %-9s %-10s %9s %9s  %s .. %s" $chain $length $clock $polarity \
          [um $in_x] [um $out_x] $first $last]
}
puts [format "  registers %d, on chains %d, off chains %d: %s" [llength $registers] \
        [dict size $chained] [llength $loose] [join $loose {, }]]

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# Each clock from its port through buffers, inverters and clock gates. A
# database before the clock tree has none of these buffers.
proc clock_network {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffers 0
  set dummies 0
  set gates   0
  set direct  0
  set depth   0
  set level   [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set output {}
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
          set output [$inst findITerm GCLK]
        } elseif {[tree_cell $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] eq "NULL"} {
            incr dummies
          } else {
            incr buffers
          }
        } elseif {$depth == 0} {
          incr direct
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set level $next
    incr depth
  }
  return [list $buffers $gates $dummies $direct [expr {$depth - 1}]]
}

set networks {}
foreach port {clk_core clk_cfg} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "$design has no port $port"
  }
  dict set networks $port [clock_network $port]
  lassign [dict get $networks $port] buffers gates dummies direct
  if {!$buffers || $direct} {
    fail "$port has $buffers clock buffers and $direct sinks on its port net: no clock tree in $::env(INTEGRATION_ODB)"
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# SPEF header
set spef $::env(INTEGRATION_SPEF)
set handle [open $spef]
set divider ""
set spef_design ""
for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
  regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> spef_design
  regexp {^\*DIVIDER\s+(\S)} $text -> divider
}
close $handle
if {$spef_design ne $design || $divider eq ""} {
  fail "$spef is a SPEF of design '$spef_design', not $design, or has no *DIVIDER"
}

# The SDC's budgets ask for clock arrivals, so it is read with the tree
# propagated, and the parasitics follow it as in the sign-off sessions.
set ::env(VQE_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Every driver must have parasitics, except the inputs that nothing reads
# and the dummy loads of the clock tree, whose outputs stay open. A SPEF of
# another layout leaves others bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[string trim $line] ne ""} {
    if {$section eq ""} {
      fail "cannot read report_parasitic_annotation: $line"
    }
    lappend $section [string trim $line]
  }
}
if {$section ne "partial"} {
  fail "cannot read report_parasitic_annotation"
}
set open_inputs 0
set open_outputs 0
set bare $partial
foreach name $unannotated {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && ![llength [[$bterm getNet] getITerms]]} {
      incr open_inputs
      continue
    }
  } elseif {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open_outputs
      continue
    }
  }
  lappend bare $name
}
if {[llength $bare]} {
  fail "[llength $bare] drivers unannotated or partly annotated by $spef, first [join [lrange $bare 0 4] {, }]"
}

title "Parasitics"
puts "  every driver annotated but $open_inputs unread inputs and $open_outputs open dummy-load outputs"

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# The latency of a pin is midway between its early and its late arrival,
# which carry the OCV derates and the early and the late edge at the clock
# port.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# SRAM clock pins
set sram_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
  if {[llength $clock_pin] != 1} {
    fail "[get_full_name $cell] has [llength $clock_pin] clock pins"
  }
  lappend sram_pins $clock_pin
}

title "Clock networks and insertion delay at $corner (ps)"
puts [format "  %-9s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
set timed_srams 0
foreach port {clk_core clk_cfg} {
  lassign [dict get $networks $port] buffers gates dummies direct levels
  set registers_of {}
  set csr_of       {}
  set srams_of     {}
  foreach pin [all_registers -clock $port -clock_pins] {
    if {$pin in $sram_pins} {
      lappend srams_of $pin
      continue
    }
    lappend registers_of $pin
    if {[string match u_csr.* [get_full_name $pin]]} {
      lappend csr_of $pin
    }
  }
  if {![llength $registers_of] || ![llength $csr_of]} {
    fail "[llength $registers_of] registers on $port, [llength $csr_of] of them in u_csr"
  }
  incr timed_srams [llength $srams_of]
  foreach label {registers "u_csr" SRAMs} group [list $registers_of $csr_of $srams_of] {
    if {![llength $group]} {
      continue
    }
    set values {}
    foreach pin $group {
      set value [latency $pin]
      if {$value eq ""} {
        fail "no arrival of $port at [get_full_name $pin]"
      }
      lappend values $value
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "  %-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $port $label [llength $values] \
            $low $mean $high [expr {$high - $low}]]
  }
  puts [format "  %-9s tree: buffers and inverters %d, clock gates %d, dummy loads %d, levels %d" \
          $port $buffers $gates $dummies $levels]
}
if {$timed_srams != [llength $sram_pins]} {
  fail "$timed_srams of [llength $sram_pins] SRAM clock pins reached by a clock"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Tree from the port
set net [[$block findBTerm scan_en] getNet]
set loads   {}
set buffers 0
set level   [list $net]
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell [$inst getMaster]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend loads [$iterm getName]
      }
    }
  }
  set level $next
}
if {!$buffers || ![llength $loads]} {
  fail "scan_en reaches [llength $loads] pins through $buffers buffers"
}

# The budget of scan_en counts from a reference register, which leaves the
# port without an arrival of its own, so the tree is timed from a plain
# clk_core edge at the port.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]

# The port's own arrival exists only once the timer has run.
get_property [get_pins [lindex $loads 0]] arrival_max_rise
set port_pin [sta::get_port_pin_error port [get_ports scan_en]]
set path [sta::vertex_worst_arrival_path [lindex [$port_pin vertices] 0] max]
if {$path eq "NULL"} {
  fail "no arrival at the scan_en port"
}
set start [sta::time_sta_ui [$path arrival]]

# Farthest pin
set farthest ""
set delay    -1.0
set kinds    {}
foreach name $loads {
  set pin [get_pins $name]
  dict incr kinds [get_property $pin lib_pin_name]
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no arrival of scan_en at $name"
    }
    if {$arrival - $start > $delay} {
      set delay [expr {$arrival - $start}]
      set farthest [get_full_name $pin]
    }
  }
}

# Shift mode runs clk_core at 100 MHz.
set shift_period 10000.0

title "Scan enable tree at $corner"
puts [format "  %d pins ([join [lmap {kind count} $kinds { format "%s %d" $kind $count }] {, }]), %d buffers" \
        [llength $loads] $buffers]
puts [format "  port to farthest pin %.1f ps (late arrival), %s" $delay $farthest]
puts [format "  %.2f%% of the %.0f ns shift period" [expr {100.0 * $delay / $shift_period}] \
        [expr {$shift_period / 1000.0}]]

puts ""
puts "integration_figures: done, $design at $corner"
