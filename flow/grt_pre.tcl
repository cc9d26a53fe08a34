# ==============================================================================
# grt_pre.tcl : scan enable buffered and global-route capacity set
# ==============================================================================

# scan_en is a constant in the functional SDC until post_cts.tcl frees it,
# so placement never buffered its 7,700 loads. After global routing, the
# incremental repair of that net stopped the router (GRT-0228, an edge usage
# of 65535) while that net was still unbuffered. The net is therefore
# repaired here on placement parasitics, ahead of the router.
estimate_parasitics -placement
repair_design
detailed_placement

# The platform derates M2 to M7 by 25%, and a flat 12% (run P8) crowded M2
# and M3 (43% and 37% of their capacity against 3% on M7). Detailed routing
# then took 2 h 14 min, with 57% of the first pass's violations on M2 and 24%
# on M3. Derating M2 and M3 harder moves the longer wires up. On P8's tree
# this halved M2's demand for 7% more wire and no overflow. The placer never
# reads this hook.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.12
