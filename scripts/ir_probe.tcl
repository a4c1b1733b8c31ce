# ============================================================================
# ir_probe.tcl
# Static IR drop of a power grid variant on a routed database
# ============================================================================

# A design probe, not a sign-off check: it rebuilds the supply grid of a
# routed database from a grid script and solves the static drop with the
# instance power of a sign-off power run, so that grid variants can be
# compared before a flow run. Signal wires are left as they are, so the
# rebuilt grid is not checked for shorts.
#
# Environment: IR_ODB (routed database), IR_PDN (grid script), IR_POWER
# (instances.tsv of a power run), IR_OUT (prefix of the voltage files),
# VQE_FLOW_DIR (for plan.tcl), IR_MACRO_MW (optional macro power).

foreach name {IR_ODB IR_PDN IR_POWER IR_OUT VQE_FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR ir_probe: $name is not set"
    exit 1
  }
}

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The kit's sheet and via resistances, so that M8 and M9 are not ideal
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3
                      M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Old grid off
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source $::env(IR_PDN)
pdngen

# Instance power of the run
set power [open $::env(IR_POWER)]
gets $power
set watts [dict create]
while {[gets $power line] >= 0} {
  lassign [split $line \t] inst cell internal switching leakage total
  dict set watts $inst $total
}
close $power
# The specification's macro power comes on top of what Liberty gives:
# IR_MACRO_MW holds MASTER=MW pairs, separated by commas.
set macro_w [dict create]
if {[info exists ::env(IR_MACRO_MW)]} {
  foreach pair [split $::env(IR_MACRO_MW) ,] {
    lassign [split $pair =] master mw
    dict set macro_w $master [expr {$mw * 1e-3}]
  }
}
set set_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set w [dict get $watts $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_w $master]} {
      set w [expr {$w + [dict get $macro_w $master]}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $w
    incr set_count
  }
}
puts "ir_probe: power set on $set_count instances"
if {$set_count == 0} {
  puts "ERROR ir_probe: no instance of $::env(IR_POWER) in the database"
  exit 1
}

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)_$net_name.csv
}
