name,figure,value
eps_tile,cell_area_um2,2365.47
eps_tile,core_area_um2,3775.4
eps_tile,die_area_um2,4049.74
eps_tile,excepted_endpoints,0
eps_tile,exceptions,2
eps_tile,hold_slack_ns,0.008535
eps_tile,period_ns,1
eps_tile,setup_slack_ns,0.039752
eps_tile,synth_cells,11405
eps_tile,timed_endpoints,14212
eps_tile,wire_length_um,48099.7
