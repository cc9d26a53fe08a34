name,figure,value
spr,bench_ctu_cycles,1276
spr,bench_lanes,4
spr,cell_area_um2,7260.96
spr,core_area_um2,23179.4
spr,ctu_lane_cycles,5104
spr,die_area_um2,24518.9
spr,excepted_endpoints,378
spr,exceptions,16
spr,hold_slack_ns,0.000319
spr,max_delays_ns,12.111
spr,period_ns,1.111
spr,power_mw,79.3113
spr,setup_slack_ns,0.004438
spr,synth_cells,49062
spr,timed_endpoints,32174
spr,wire_length_um,531297
spr-eco,bench_ctu_cycles,1276
spr-eco,bench_lanes,4
spr-eco,cell_area_um2,7260.81
spr-eco,core_area_um2,23179.4
spr-eco,ctu_lane_cycles,5104
spr-eco,die_area_um2,24518.9
spr-eco,excepted_endpoints,378
spr-eco,exceptions,16
spr-eco,hold_slack_ns,0.000374
spr-eco,max_delays_ns,12.111
spr-eco,period_ns,1.111
spr-eco,power_mw,79.6921
spr-eco,setup_slack_ns,0.005666
spr-eco,synth_cells,49511
spr-eco,timed_endpoints,32174
spr-eco,wire_length_um,576935
