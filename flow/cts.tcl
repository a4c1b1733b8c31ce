# ============================================================================
# cts.tcl
# SRAM clock pins leave the tree builder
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
