# ============================================================================
# congestion_view.tcl
# Display settings for the congestion picture
# ============================================================================

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

save_image -resolution $::vqe_resolution $::vqe_image
