# ============================================================================
# swap.tcl
# Replace plain flops with scan flops by odb
# ============================================================================

# The stock scan_replace crashes on asap7, so every flop is rebuilt here as
# an SDFH of the same drive. DFFHQN and SDFH both give QN, so the function
# is kept. A DFFHQ (Q output) gets an inverter behind the new QN. Only the
# two stages of each synchronizer stay plain, to keep them off the chains.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
set skip_pattern {\.stage[12]_q}

proc scan_master {db master_name} {
  if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return ""
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "swap.tcl: no SDFHx${drive}_ASAP7_75t_$vt for $master_name"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Flops to replace
# ----------------------------------------------------------------------------
set targets {}
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFH* $master_name]} {
    continue
  }
  if {[regexp $skip_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan [scan_master $db $master_name]
  if {$scan eq ""} {
    error "swap.tcl: flop [$inst getName] of $master_name has no scan equivalent"
  }
  lappend targets [list $inst $scan]
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set inverted 0
foreach target $targets {
  lassign $target inst scan
  set name    [$inst getName]
  set clock   [[$inst findITerm CLK] getNet]
  set data    [[$inst findITerm D] getNet]
  set output  [$inst findITerm QN]
  set is_q    [expr {$output eq "NULL"}]
  if {$is_q} {
    set output [$inst findITerm Q]
  }
  set out_net [$output getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D]   connect $data
  [$flop findITerm SE]  connect $scan_en_net
  if {$out_net eq "NULL"} {
    continue
  }
  if {$is_q} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $qn_net
    set buffer [odb::dbInst_create $block $inverter ${name}_q_inv]
    [$buffer findITerm A] connect $qn_net
    [$buffer findITerm Y] connect $out_net
    incr inverted
  } else {
    [$flop findITerm QN] connect $out_net
  }
}

puts "swap.tcl: [llength $targets] scan flops, $inverted with an output inverter"
puts "swap.tcl: kept plain: [join [lsort $kept] {, }]"
if {[llength $kept] % 2 != 0 || [llength $kept] == 0} {
  error "swap.tcl: expected two plain flops per synchronizer, found [llength $kept]"
}
