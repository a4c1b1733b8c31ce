# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to M9 pins
# ============================================================================

source $::env(VQE_FLOW_DIR)/plan.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

foreach layer {M5 M6 M7 M8 M9} {
  lassign [vqe_strap $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing of the deck, so both take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars across the macro. Each codebook bank
# draws about 6 mW, and with only the core's M5 straps (5.4 um pitch) over
# them the static drop reached 14 mV (2.26%) there. Wider M5 straps at
# 2.16 um over every macro, joined to its M4 bars and to the core's M6,
# brought it to 10.6 mV (1.69%) in scripts/ir_probe.tcl on the r04 layout.
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram_256x128} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
