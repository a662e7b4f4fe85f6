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
tile_007,2026-12-20,mxu_tile,place,2a41dd9,-0.002,-0.004,-0.002,-,-,4936,RTL and settings of run 006 placed again; utilization 61.5%
tile_007,2026-12-20,mxu_tile,cts,2a41dd9,-0.000,-0.000,0.015,-,-,5398,BUFx12 tree with M5 clock wires; banks on own buffers from the register root; latency 270-310 ps slow and 153-179 ps fast; 4618 hold buffers; utilization 64.6%
tile_007,2026-12-20,mxu_tile,grt,2a41dd9,-0.001,-0.001,0.015,0,-,5519,scan_en buffer tree (85 buffers) before routing; 69 more hold buffers; utilization 64.9%
cluster_003,2026-12-20,mxu_cluster,place,b45a86f,0.004,0.000,-0.006,-,-,3021,tile views from its 4_cts (copied); one corner a session; with the scan_out false path from the clamp enable register (without it -0.371 at 7 scan_out ports); flow files from the working tree
cluster_003,2026-12-20,mxu_cluster,cts,b45a86f,-0.028,-0.040,-0.020,-,-,3146,clock-stop gates at the tile pins; clock wires estimated on M5; 17 balance buffers; tiles -7 to +11 ps from the register mean (717.5 ps slow); 2034 hold buffers; hold from the fast corner alone (the flow's two-corner repair saw +0.010)
cluster_003,2026-12-20,mxu_cluster,grt,b45a86f,-0.304,-1.416,0.010,0,-,3344,flow's two-corner figures with the SDC before the scan_out false path (worst at scan_out[3]); scan_en tree of 75 buffers built before global routing
tile_007,2026-12-20,mxu_tile,route,2a41dd9,-,-,-,0,0,5519,detailed route clean after 8 iterations (9050 markers after the first) in 58 minutes on a shared machine; 221859 um
tile_007,2026-12-20,mxu_tile,final,2a41dd9,-0.114,-3.887,0.004,0,0,5519,RCX slow corner: read_pointer fan-out net of the result buffer (138 loads at 456 ps slew) makes res_data miss by 114 ps; SRAM clock nets renamed before extraction; utilization 64.9%
tile_007,2026-12-20,mxu_tile,signoff,2a41dd9,-0.116,-3.980,0.003,0,0,5438,SIGNOFF FAIL: output setup on res_data at all three corners and 82 slew misses (one read_pointer net); scan_out[1] without port buffer; VDD drop 0.74% against 0.6%; no recorded figures; 24 checks pass
