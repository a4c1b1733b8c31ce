# ============================================================================
# cts.tcl
# SRAM clock pins and test_mode fanout before the tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their flops. Their clock pins are taken off the clock net here
# and hung on the register tree in post_cts.tcl.
set ::vqe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "cts.tcl: [$inst getName] has no clock net"
  }
  lappend ::vqe_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
puts "cts.tcl: [llength $::vqe_sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# test_mode fanout
# ----------------------------------------------------------------------------
# test_mode reaches the SE pin of every clock gate, but repair leaves a net
# under case analysis alone (1.9 ns of slew there after placement). The case
# is lifted for this one repair, and the tree builder's legalisation places
# the new buffers.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
