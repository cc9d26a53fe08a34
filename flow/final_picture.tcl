# ==============================================================================
# final_picture.tcl : pictures of the routed block
# ==============================================================================

# Floorplan: cells, macros, fences and the M7 straps, no signal wiring
save_image -resolution 0.15 \
  -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Layers/M1 true} -display_option {Layers/M4 true} -display_option {Layers/M7 true} \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Regions true} \
  $::env(REPORTS_DIR)/final_floorplan.png

# Every layer and net
save_image -resolution 0.2 $::env(REPORTS_DIR)/final_routed.png
