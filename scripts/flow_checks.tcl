# ============================================================================
# flow_checks.tcl
# Constraint, supply and timing queries on a placed database
# ============================================================================

# Run through ORFS's run target, so that its libraries and corners apply:
#   make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/flow_checks.tcl CHECK_ODB=...
# Findings are printed as CHECK lines for scripts/ci_flow.sh to read.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# The committed SDC in its functional mode, so that a pattern matching
# nothing shows here
set ::env(VQE_MODE) func
puts "CHECK sdc_begin"
read_sdc $::env(VQE_SDC)
puts "CHECK sdc_end"
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(CHECK_REPORT)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report.setup
set setup_lines 0
set in [open $report.setup]
while {[gets $in line] >= 0} {
  if {[string trim $line] ne ""} {
    incr setup_lines
  }
}
close $in
puts "CHECK check_setup [expr {$setup_lines == 0 ? "clean" : "$setup_lines lines"}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report.$net} message]} {
    puts "CHECK supply $net failed: $message"
  } else {
    puts "CHECK supply $net checked: $message"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  puts "CHECK placement illegal: $message"
} else {
  puts "CHECK placement legal"
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
sta::redirect_file_begin $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} -digits 1
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
set total 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt] || [string match TAPCELL* $master]} {
    continue
  }
  incr total
  if {$vt eq "SL"} {
    incr slvt
  }
}
puts "CHECK slvt [format %.1f [expr {100.0 * $slvt / max(1, $total)}]] percent of $total cells"
