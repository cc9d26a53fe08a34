# ==============================================================================
# final_picture.tcl : picture of the routed block
# ==============================================================================

save_image -resolution 0.2 $::env(REPORTS_DIR)/final_routed.png
