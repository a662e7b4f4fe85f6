run,date,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
tile_001,2026-12-20,mxu_tile,place,fb0e2f9,-0.024,-0.549,-0.007,-,-,5007,first placement; RTL of 04:39 from the working tree; SLVT 30.9%; utilization 62.4%
tile_002,2026-12-20,mxu_tile,floorplan,e312ac2,-,-,-,-,-,5788,stopped: 7442 tie cells behind kept module boundaries; SYNTH_OPT_HIER set after it
tile_003,2026-12-20,mxu_tile,place,e312ac2,-0.087,-5.175,-0.005,-,-,4895,RTL of 05:18 (carry-save lanes); LVT and RVT synthesis; SLVT 0.6%; utilization 61.7%
tile_004,2026-12-20,mxu_tile,place,e312ac2,-0.006,-0.049,-0.005,-,-,4882,RTL of 05:18; scan_en held at 0 in func; setup repair before legalization; SLVT 1.2%; utilization 61.6%
cluster_001,2026-12-20,mxu_cluster,synth,e312ac2,-,-,-,-,-,2049,flat synthesis of the top RTL of 04:42; 15904 cells (plan 14000); LVT and RVT (32.5% SLVT when offered)
cluster_002,2026-12-20,mxu_cluster,place,e6f1a1e,-0.472,-13.283,-0.457,0,-,3060,early tile views from the tile's 3_place; scan_en held at 0 in func; all 48 failing endpoints at tile scan and reset pins (view) or scan_out; global route 0 overflow
tile_004,2026-12-20,mxu_tile,cts,e312ac2,-0.039,-0.039,-0.028,-,-,5857,trial tree with stock settings; SDC read again in the tree hook; 9106 hold buffers and hold still open; utilization 67.3%
tile_005,2026-12-20,mxu_tile,place,e312ac2,-0.001,-0.002,-0.002,-,-,4884,chains ordered by clock branch (25 crossings); utilization 61.7%
tile_005,2026-12-20,mxu_tile,cts,e312ac2,-0.005,-0.005,0.014,-,-,5579,trial tree with stock settings; 4023 hold buffers, hold met; setup miss at the act_valid clock gate enable; utilization 65.7%
tile_006,2026-12-20,mxu_tile,gp,c32f142,-0.084,-4.117,-,-,-,5270,make tile-ci on the current RTL (33331 cells): flow and CI check pass; early sdc fails for want of [[timing.port]] in signoff/mxu_tile.toml; utilization 61.5%
