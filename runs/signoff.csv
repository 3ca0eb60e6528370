name,figure,value
smx_tile,cell_area_um2,2517.35
smx_tile,core_area_um2,3711.95
smx_tile,die_area_um2,3956.43
smx_tile,excepted_endpoints,0
smx_tile,exceptions,1
smx_tile,hold_slack_ns,0.008392
smx_tile,period_ns,1.111
smx_tile,power_mw,2.92481
smx_tile,setup_slack_ns,0.05406
smx_tile,synth_cells,18118
smx_tile,timed_endpoints,10834
smx_tile,wire_length_um,55708.2
