name,figure,value
mxu_cluster,bench_peak_from_ns,11084
mxu_cluster,bench_peak_to_ns,13359
mxu_cluster,bench_products_per_cycle,256
mxu_cluster,cell_area_um2,3188.54
mxu_cluster,core_area_um2,279132
mxu_cluster,die_area_um2,280000
mxu_cluster,excepted_endpoints,1756
mxu_cluster,exceptions,27
mxu_cluster,hold_slack_ns,0.00619
mxu_cluster,max_delays_ns,13.611
mxu_cluster,period_ns,1.111
mxu_cluster,power_mw,299.211
mxu_cluster,setup_slack_ns,0.030689
mxu_cluster,synth_cells,16814
mxu_cluster,timed_endpoints,18069
mxu_cluster,wire_length_um,528843
mxu_tile,bench_peak_from_ns,11084
mxu_tile,bench_peak_to_ns,13359
mxu_tile,bench_products_per_cycle,256
mxu_tile,cell_area_um2,5406.19
mxu_tile,core_area_um2,20076.7
mxu_tile,die_area_um2,20720
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.008982
mxu_tile,period_ns,1.111
mxu_tile,power_mw,35.8647
mxu_tile,setup_slack_ns,0.023571
mxu_tile,synth_cells,33176
mxu_tile,timed_endpoints,20800
mxu_tile,wire_length_um,214825
