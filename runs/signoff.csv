name,figure,value
smx_tile,cell_area_um2,2517.35
smx_tile,core_area_um2,3711.95
smx_tile,die_area_um2,3956.43
smx_tile,excepted_endpoints,0
smx_tile,exceptions,1
smx_tile,hold_slack_ns,0.008599
smx_tile,period_ns,1.111
smx_tile,power_mw,2.84364
smx_tile,setup_slack_ns,0.010153
smx_tile,synth_cells,18118
smx_tile,timed_endpoints,10834
smx_tile,wire_length_um,55708.2
spadefish_smx,bench_lanes,8
spadefish_smx,bench_tile_cycles,256
spadefish_smx,cell_area_um2,6559.43
spadefish_smx,core_area_um2,92843.7
spadefish_smx,die_area_um2,95659.4
spadefish_smx,excepted_endpoints,8742
spadefish_smx,exceptions,17
spadefish_smx,hold_slack_ns,0.002387
spadefish_smx,max_delays_ns,1.111
spadefish_smx,period_ns,1.111
spadefish_smx,power_mw,179.446
spadefish_smx,setup_slack_ns,0.0032
spadefish_smx,synth_cells,27053
spadefish_smx,tile_cycles_x_lanes,2048
spadefish_smx,timed_endpoints,51293
spadefish_smx,wire_length_um,646397
