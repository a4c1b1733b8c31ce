# ============================================================================
# layout_image.tcl
# Layout picture of a database for the records
# ============================================================================

# Run with VQE_ODB and VQE_PNG set: openroad -exit scripts/layout_image.tcl
# QT_QPA_PLATFORM=offscreen lets the viewer draw without a display.
read_db $::env(VQE_ODB)

set width_um   [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width_um / 900.0}]

set view_script [file normalize [file join [file dirname [info script]] layout_view.tcl]]
set ::vqe_image [file normalize $::env(VQE_PNG)]
set ::vqe_resolution $resolution
gui::show "source $view_script" false
