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

# The platform derates M2 to M7 by 25%. With that, the channel between the
# west fence and the SRAM pin edges kept 14 overflows after 30 rounds, and
# the router advised 12%. The placer never reads this hook.
set_global_routing_layer_adjustment M2-M7 0.12
