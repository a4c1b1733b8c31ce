# ============================================================================
# congestion_image.tcl
# Global routing congestion picture of a database for the records
# ============================================================================

# Run with VQE_ODB (a placed or globally routed database) and VQE_PNG set:
#   QT_QPA_PLATFORM=offscreen openroad -exit scripts/congestion_image.tcl
# The viewer's congestion map is filled by the global router of the same
# session, so the database is routed again here with the layers and
# adjustments that the floorplan stored in it. The result is only drawn;
# the database is not written back.
foreach name {VQE_ODB VQE_PNG} {
  if {![info exists ::env($name)]} {
    error "congestion_image: $name is not set"
  }
}
read_db $::env(VQE_ODB)
global_route -allow_congestion -verbose

set width_um   [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set ::vqe_resolution [expr {$width_um / 900.0}]
set ::vqe_image [file normalize $::env(VQE_PNG)]

set view_script [file normalize [file join [file dirname [info script]] congestion_view.tcl]]
gui::show "source $view_script" false
