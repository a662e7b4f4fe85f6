run,date,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
tile_001,2026-12-20,mxu_tile,place,fb0e2f9,-0.024,-0.549,-0.007,-,-,5007,first placement; RTL of 04:39 from the working tree; SLVT 30.9%; utilization 62.4%
tile_002,2026-12-20,mxu_tile,floorplan,e312ac2,-,-,-,-,-,5788,stopped: 7442 tie cells behind kept module boundaries; SYNTH_OPT_HIER set after it
tile_003,2026-12-20,mxu_tile,place,e312ac2,-0.087,-5.175,-0.005,-,-,4895,RTL of 05:18 (carry-save lanes); LVT and RVT synthesis; SLVT 0.6%; utilization 61.7%
tile_004,2026-12-20,mxu_tile,place,e312ac2,-0.006,-0.049,-0.005,-,-,4882,RTL of 05:18; scan_en held at 0 in func; setup repair before legalization; SLVT 1.2%; utilization 61.6%
cluster_001,2026-12-20,mxu_cluster,synth,e312ac2,-,-,-,-,-,2049,flat synthesis of the top RTL of 04:42; 15904 cells (plan 14000); LVT and RVT (32.5% SLVT when offered)
cluster_002,2026-12-20,mxu_cluster,place,e6f1a1e,-0.472,-13.283,-0.457,0,-,3060,early tile views from the tile's 3_place; scan_en held at 0 in func; all 48 failing endpoints at tile scan and reset pins (view) or scan_out; global route 0 overflow
tile_004,2026-12-20,mxu_tile,cts,e312ac2,-0.039,-0.039,-0.028,-,-,5857,trial tree with stock settings; SDC read again in the tree hook; 9106 hold buffers and hold still open; utilization 67.3%
tile_005,2026-12-20,mxu_tile,place,e312ac2,-0.001,-0.002,-0.002,-,-,4884,chains ordered by clock branch (25 crossings); utilization 61.7%
tile_005,2026-12-20,mxu_tile,cts,e312ac2,-0.005,-0.005,0.014,-,-,5579,"trial tree with stock settings; 4023 hold buffers, hold met; setup miss at the act_valid clock gate enable; utilization 65.7%"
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
tile_008,2026-12-20,mxu_tile,place,7388210,-0.002,-0.002,-,-,-,4919,148 x 140 um; result outputs from a head register; scan ports buffered; M5 pairs every 2.7 um; utilization 52.5%
tile_008,2026-12-20,mxu_tile,cts,7388210,0.000,0.000,0.015,-,-,5113,latency 252-299 ps slow and 145-175 ps fast; banks 25-37 ps after the register mean; 4562 hold buffers
tile_008,2026-12-20,mxu_tile,grt,7388210,-0.001,-0.002,0.015,0,-,5497,18.2% of M2-M6 resources; 270758 um
tile_008,2026-12-20,mxu_tile,route,7388210,-,-,-,0,0,5497,detailed route clean after 7 iterations in 37 minutes; 214824 um
tile_008,2026-12-20,mxu_tile,final,7388210,0.000,0.000,-,0,0,5497,RCX slow corner worst slack +23.6 ps; views written from 6_final one corner a session (clock tree path 205-254 ps slow)
tile_008,2026-12-20,mxu_tile,signoff,7388210,0.024,0.000,0.009,0,0,5406,SIGNOFF FAIL only on three pending rows that no longer failed (removed) and the open record; 24 checks pass; power 26.2 mW
cluster_004,2026-12-20,mxu_cluster,place,7388210,-0.136,-0.756,-,-,-,-,700 x 400 um on the tile 008 views after its tree; act_first through the accepted-beat incrementer -136 ps; floorplan check 13 of 13
cluster_004,2026-12-20,mxu_cluster,cts,7388210,-0.139,-,-0.094,-,-,-,"stopped by RSZ-0060 at 7427 hold buffers with -93.6 ps left at the merge stages; first put down to the clock-gated output stage, the same failure without the gates (cluster_005) came from the register tree"
cluster_005,2026-12-20,mxu_cluster,place,659f7a7,-0.116,-7.701,-,-,-,-,output stage on enables; act_first to act_ready -116 ps through 280 ps of wire and eight gates
cluster_005,2026-12-20,mxu_cluster,cts,a0955dc,-,-,-0.122,-,-,-,register leaf means 649-859 ps slow: the H-tree over the spine clocks its ends late; hold repair stopped; led to the leaf delay chains
cluster_006,2026-12-20,mxu_cluster,place,fe04ef2,-0.104,-0.197,-,-,-,3170,700 x 400 um on the routed tile 008 views; worst at scan_out[4] against the old 400 ps functional scan bound (now 100 ps); floorplan check 13 of 13
cluster_006,2026-12-20,mxu_cluster,cts,0b959ef,0.001,0.000,0.007,-,-,3294,leaf chains 836 buffers (leaf means 746-770 ps slow); 22 balance buffers; tiles -8.7 to +19.4 ps from the register mean; 3533 hold buffers
cluster_006,2026-12-20,mxu_cluster,grt,bb18a73,0.002,0.000,-0.007,0,-,3666,11 extra rounds to no overflow; the flow's hold repair stalled at -7.3 ps (clamp-enable setup on the same paths) and was replaced by a capped repair
cluster_006,2026-12-20,mxu_cluster,route,bb18a73,-,-,-,0,0,3666,detailed route clean after 12 iterations in 45 minutes; 527619 um
cluster_006,2026-12-20,mxu_cluster,final,bb18a73,-0.030,-0.840,-0.001,0,0,3769,flow's final report (two corners in one session) -29.7 ps at res_ready into the output stage's enables; GDS with the tiles merged
cluster_006,2026-12-20,mxu_cluster,signoff,bb18a73,0.001,0.000,-0.010,0,0,3230,SIGNOFF FAIL: 21 checks pass (DRC and LVS among them); gatesim (tile reset at the first edge) grid (clamp supplies) ir (could not run) slack (hold -9.8 ps FF) clocks (one leaf 68.7 ps) electrical (test_mode) record; 222.8 mW
cluster_006,2026-12-20,mxu_cluster,eco,dd63060,-0.001,-0.001,-0.004,0,-,-,make cluster-eco on a copy: test_mode tree; 190 hold buffers; 395 nets routed again in 30 minutes; --only checks: hold -4.2 ps (85 endpoints) setup -1.2 ps (1) slew 89 pins; grid structure crossings pass
cluster_006,2026-12-20,mxu_cluster,eco-ir,dd63060,-,-,-,-,-,-,"signoff --only power,ir on the ECO trial's copy: VDD_TILE passes; VDD_AON 2.35% and VSS 2.41% against the cluster's 1.8% share; combined VDD_TILE 1.75% and VDD_AON 2.93% at 1.25 times the workload's power"
tile_008,2026-12-20,mxu_tile,signoff,47682b0,0.024,0.000,0.009,0,0,5406,sign-off again on the new limits (outline goal; SRAM adder 2.55 mW) and the final bench: SIGNOFF PASS with 28 checks; power 26.4 mW; recorded
cluster_007,2026-12-20,mxu_cluster,place,1b411ac,0.067,0.000,-,-,-,3152,RTL with the sequencer's asynchronous reset; grid with the south feed and the 1.8 um strap halo; 23 flops outside the scan chains
cluster_007,2026-12-20,mxu_cluster,cts,1b411ac,0.002,0.000,0.010,-,-,3312,"designed trunk: 48 trunk and 5 trim buffers, 120 leaf chains, 8 balance buffers; register skew 34/29/29 ps slow/typ/fast; tiles -3.0 to -0.5 ps from the register mean; 2156 hold buffers"
cluster_007,2026-12-20,mxu_cluster,grt,1b411ac,0.003,0.000,0.010,0,-,3509,global route in 1.5 minutes with no overflow; 766 hold buffers in the capped repair; 565844 um
cluster_007,2026-12-20,mxu_cluster,route,1b411ac,-,-,-,0,9,3572,detailed route in 99 minutes and 64 iterations: 7437 markers after the first; 9 rectangle-only markers on two trunk nets with the double-width rule were left; 526178 um
cluster_007,2026-12-20,mxu_cluster,final,1b411ac,0.022,0.000,-,0,9,3572,flow's final report +22.1 ps; GDS with the tiles merged; ECO stage next
cluster_007,2026-12-20,mxu_cluster,eco,4ffb3f7,-,-,-,-,76,-,make cluster-eco: design stage 423 slew buffers at a 30% margin and 2 nets with routing violations; hold at FF alone -17.4 ps (627 endpoints) -> +4.0 ps with 1407 buffers; setup and shift clean; detailed route of 3642 nets stopped after 6 passes at 76 markers and 33 GB; not applied
cluster_007,2026-12-20,mxu_cluster,signoff,1b411ac,0.028,0.000,-0.001,0,71,3032,"SIGNOFF FAIL before the ECO: 20 checks pass; gatesim 22 of 22, grid, clocks and ir pass (rows removed); drc and routing on the trunk's double-width rule; hold -1.05 ps FF (3); slew 112/87/161; stale crossing entry (corrected); 223.4 mW; recorded"
tile_008,2026-12-20,mxu_tile,release,648841a,0.024,0.000,0.009,0,0,5406,"signoff run --release on the database of record: SIGNOFF PASS with 29 checks, the recorded figures among them"
cluster_008,2026-12-20,mxu_cluster,cts,626e27a,-,-,-,-,-,-,tree stage again on the placement of run cluster_007 with the spacing-only trunk rule; balance at the mean of slow and fast: tiles +6.5 to +10.1 ps (slow) and -13.3 to -16.1 ps (fast) from the registers' mean; 1131 hold buffers (2156 in cluster_007)
cluster_008,2026-12-20,mxu_cluster,grt,626e27a,0.001,0.000,0.015,0,-,-,global route with a 30% slew and capacitance margin (159 + 451 buffers) and a 15 ps hold margin (1859 hold buffers); both corners loaded; 19 minutes
cluster_008,2026-12-20,mxu_cluster,route,626e27a,-,-,-,0,0,-,"detailed route in 42.6 minutes and 15 iterations with no marker left (cluster_007: 99 minutes, 64 iterations, 9 left)"
cluster_008,2026-12-20,mxu_cluster,final,626e27a,0.033,0.000,-,0,0,-,flow's final report +33.1 ps; GDS with the tiles merged
cluster_008,2026-12-21,mxu_cluster,eco,76360f1,0.036,0.000,0.006,-,0,-,"make cluster-eco: 2 slew pins over 320 ps (31 at the 15% margin) repaired with 30 buffers; no hold or setup miss at FF or SS in either mode; route: first session stopped at DRT-1231 on an untouched scan enable, second session routed 61 nets clean in 34 minutes"
cluster_008,2026-12-21,mxu_cluster,signoff,76360f1,0.037,0.000,0.006,0,0,3151,"signoff run --record after the ECO: 25 checks pass; failed only on the four pending rows that nothing failed under any more (slew, hold FF, routing rules, DRC; removed); 223.5 mW; recorded"
cluster_008,2026-12-21,both,clean_clone,76360f1,-,-,-,-,-,-,make signoff on a clean clone: both levels rebuilt to the same final DEF and netlist as tile_008 and cluster_008 (checksums equal; SPEF and GDS differ only in dates); its sign-off steps stopped at once because --record and --release were passed together
tile_008,2026-12-21,mxu_tile,release,b98f1ca,0.024,0.000,0.009,0,0,5406,signoff run --release on the database of record (identical to the clean clone's rebuild): SIGNOFF PASS with 29 checks; release 1.0
cluster_008,2026-12-21,mxu_cluster,release,b98f1ca,0.037,0.000,0.006,0,0,3151,"signoff run --release on the database of record: SIGNOFF PASS with 30 checks, 18 recorded figures equal; 59 minutes at 12 threads; release 1.0 (commit d92eff7 names it)"
tile_009,2026-12-21,mxu_tile,final,01e5c31,-,-,-,0,0,-,make signoff --record on a clean clone: tile flow to GDS in 67.0 minutes at 8 threads; 6_final.def 6_final.v and 6_final.sdc equal to tile_008's (sha256)
tile_009,2026-12-21,mxu_tile,signoff,01e5c31,0.024,0.000,0.009,0,0,5406,signoff run --record inside make signoff (6 threads beside the top's flow; 19.4 minutes): SIGNOFF PASS with 27 checks; lock N/A (no locked limits beside the clone); recorded figures unchanged
tile_009,2026-12-21,mxu_tile,release,01e5c31,0.024,0.000,0.009,0,0,5406,signoff run --release on the clone's database with the locked limits beside it: SIGNOFF PASS with 29 checks; lock 2 of 2 and record 17 of 17
cluster_009,2026-12-21,mxu_cluster,final,01e5c31,-,-,-,0,0,-,make signoff: top flow to GDS in 81.0 minutes (global route 22.4; detailed route 46.3 and 15 iterations to no marker); 5_2_route.odb equal to cluster_008's (sha256)
cluster_009,2026-12-21,mxu_cluster,eco,01e5c31,-,-,-,-,0,-,make cluster-eco in 50.4 minutes: the same 30 slew buffers; first route session stopped at DRT-1231 on the same pin as cluster_008; second session clean in 32 minutes; 6_final.def and 6_final.v equal to cluster_008's (sha256)
cluster_009,2026-12-21,mxu_cluster,signoff,01e5c31,0.037,0.000,0.006,0,0,3151,signoff run --record inside make signoff (8 threads; 68.5 minutes): SIGNOFF PASS with 29 checks; lock 2 of 2; 223.5 mW; recorded figures unchanged
cluster_009,2026-12-21,both,verify,01e5c31,0.024,0.000,0.006,-,-,-,make -k verify inside make signoff in 49.5 minutes: every check passes and every verdict line equals cluster_008's (power cycle 7 of 7; flat timing both modes and corners; drop at 1.25 times VDD_TILE 1.912% VDD_AON 0.987% VSS 1.726%; UPF 31 of 31)
cluster_009,2026-12-21,both,make_signoff,01e5c31,-,-,-,-,-,-,one make signoff SIGNOFF_FLAGS=--record on a clean clone: exit status 0 in 317.9 minutes; SIGNOFF PASS at both levels; release 1.1
grid_trial,2026-12-21,mxu_cluster,floorplan,9d39c01,-,-,-,-,-,-,"make grid-trial on the cluster floorplan (early tile LEF): resistances matched to cluster_009's sign-off ir (1.326% against 1.323% on VDD_TILE at 26.4 mW a tile); at the tile's peak 35.86 mW the release 1.1 mesh reads 1.801% and the 1.4 um every 2.5 um mesh 0.937%"
tile_010,2026-12-21,mxu_tile,final,c6807b7,-,-,-,0,0,-,"tile flow to GDS by hand at 8 threads (74 minutes, beside the grid trials), tile sources unchanged since release 1.1; 6_final.def 6_final.v and 6_final.sdc equal to tile_008's and tile_009's (sha256)"
tile_010,2026-12-21,mxu_tile,signoff,4b9a2b4,0.024,0.000,0.009,0,0,5406,"signoff run --record inside make signoff under the peak-window limits (6 threads beside the top's flow; 17.5 minutes): SIGNOFF PASS with 28 checks; lock 3 of 3; 35.86 mW over the peak window; drop VDD 0.216% VSS 0.206%"
cluster_010,2026-12-21,mxu_cluster,final,4b9a2b4,0.016,0.000,-,0,0,-,"make signoff in the working checkout: top flow with the 1.4 um every 2.5 um M8/M9 mesh to GDS in 83.2 minutes; global route no overflow; detailed route 15 iterations to no marker"
cluster_010,2026-12-21,mxu_cluster,eco,4b9a2b4,0.023,0.000,0.006,-,0,-,"make cluster-eco in 42.6 minutes: 37 slew buffers; no hold or setup miss at FF or SS in either mode; one route session, clean (no DRT-1231)"
cluster_010,2026-12-21,mxu_cluster,signoff,4b9a2b4,0.022,0.000,0.007,0,0,3148,"signoff run --record inside make signoff (8 threads; 51.6 minutes): SIGNOFF PASS with 29 checks; lock 3 of 3; 299.33 mW over the peak window; drop VDD_TILE 0.965% VDD_AON 0.799% VSS 0.926%"
cluster_010,2026-12-21,both,verify,4b9a2b4,0.022,0.000,0.007,-,-,-,"make -k verify inside make signoff in 31.2 minutes: every check passes (power cycle 7 of 7; flat timing both modes and corners, setup +22.4 ps SS, hold +7.0 ps FF; drop at 1.25 times the peak VDD_TILE 1.476% VDD_AON 0.999% VSS 1.415%; UPF 31 of 31); the clamp measure afterwards 5.23 ns"
cluster_010,2026-12-21,both,handoff,4b9a2b4,-,-,-,-,-,-,"make handoff and make handoff-check on the cluster_010 and tile_010 databases: 13 view items at each level and 31 UPF items pass; IR reports at the peak"
tile_010,2026-12-21,mxu_tile,release,98b826a,0.024,0.000,0.009,0,0,5406,"signoff run --release on the tile_010 database under the peak-window limits (6 threads; 15 minutes): SIGNOFF PASS with 29 checks; lock 3 of 3 and record 17 of 17"
cluster_010,2026-12-21,mxu_cluster,release,98b826a,0.022,0.000,0.007,0,0,3148,"signoff run --release on the cluster_010 database under the peak-window limits (8 threads beside the tile's; 51.4 minutes): SIGNOFF PASS with 30 checks; lock 3 of 3 and record 18 of 18"
tile_011,2026-12-22,mxu_tile,signoff,ae549af,0.024,0.000,0.009,0,0,5406,"make signoff SIGNOFF_FLAGS=--record on a clean clone (tile flow 51.7 minutes; sign-off 15.9 minutes, 6 threads beside the top's flow): SIGNOFF PASS with 28 checks; 6_final.def, .v and .sdc hash equal to tile_010's; 35.865 mW"
cluster_011,2026-12-22,mxu_cluster,signoff,ae549af,0.022,0.000,0.007,0,0,3148,"make signoff SIGNOFF_FLAGS=--record on a clean clone (top flow 69.9 minutes, ECO 38.4 with one clean route session of 37 cells, sign-off 54.9): SIGNOFF PASS with 29 checks; 6_final.v hash equal to cluster_010's; 299.33 mW; runs/excerpts/cluster_011_make_signoff.txt"
cluster_011,2026-12-22,both,verify,ae549af,0.022,0.000,0.007,-,-,-,"make -k verify inside that make signoff in 32.0 minutes: every check passes (reset; scan 4 tile and 10 cluster chains; power cycle 7 of 7; flat timing 4 reports; clamp 5.23 ns; drop at 1.25 times VDD_TILE 1.476% VDD_AON 0.999% VSS 1.415%; UPF 31 of 31); 248 minutes in all"
tile_012,2026-12-22,mxu_tile,signoff,2c87d03,0.024,0.000,0.009,0,0,5406,"signoff run on the tile of commit 2c87d03 (its 1_synth.odb hash equal to tile_011's, so the flow results of tile_011 were reused): SIGNOFF PASS with 28 checks; databases not kept"
cluster_012,2026-12-22,mxu_cluster,signoff,2c87d03,0.031,0.000,0.006,0,0,3189,"layout of commit 2c87d03 (monitor window in the mesh; top RTL changes) in a working clone, 8 threads: top flow 73.7 minutes, ECO 30.4 (35 cells); sign-off run beside the tile's and not after it: 28 checks pass (drc, lvs, slack 39 of 39, gatesim 24 of 24, synth 16,814 cells) and levels FAIL because no tile run had judged the GDS yet, so power read 12.29 mW and its ir result is not valid; levels and power run again alone: levels PASS, 299.21 mW; make verify not complete in one run (scan passed once the tile reports were copied); databases not kept"
tile_013,2026-12-22,mxu_tile,signoff,a396e7f,0.024,0.000,0.009,0,0,5406,"make signoff SIGNOFF_FLAGS=--record on a clean clone (tile flow 36.5 minutes, sign-off 11.9 minutes): SIGNOFF PASS with 28 checks; 6_final.v hash equal to tile_011's"
cluster_013,2026-12-22,mxu_cluster,final,a396e7f,0.032,0.000,-,0,0,-,"the same make signoff: top flow to GDS in 38.4 minutes, no route marker, the flow's final report worst setup slack +32.4 ps at SS; the run was stopped in the timing ECO's detailed route, so the top has no sign-off verdict at this commit"
tile_014,2026-12-22,mxu_tile,signoff,e4b8d67,0.024,0.000,0.009,0,0,5406,"make signoff SIGNOFF_FLAGS=--record on a clean clone (tile flow 47.6 minutes, views 1.2, sign-off 16.7 beside the top's flow): SIGNOFF PASS with 28 checks; 6_final.v hash equal to tile_011's; runs/excerpts/cluster_014_make_signoff.txt"
cluster_014,2026-12-22,mxu_cluster,signoff,e4b8d67,0.031,0.000,0.006,0,0,3189,"the same make signoff: top flow 65.0 minutes, ECO 32.1 (35 cells, one clean route session), sign-off 57.1: SIGNOFF PASS with 29 checks, mesh with the monitor window; 299.21 mW; drop VDD_TILE 0.965% VDD_AON 0.958% VSS 0.926%"
cluster_014,2026-12-22,both,verify,e4b8d67,0.024,0.000,0.006,-,-,-,"make -k verify inside that make signoff in 32.6 minutes: every check passes (reset; scan 4 tile and 10 cluster chains; power cycle 7 of 7; flat timing 4 reports; window 0 shapes on M8 or M9; clamp 5.27 ns; drop at 1.25 times VDD_TILE 1.476% VDD_AON 1.198% VSS 1.415%; UPF 31 of 31); 236 minutes in all"
tile_014,2026-12-22,mxu_tile,function,5c68605,-,-,-,-,-,-,"signoff run --only design,bench,gatesim,coverage,mutants --record on tile_014's databases at commit 5c68605 (numerics data and throttled replay): 5 checks pass; mutants 30 of 30 and 19 of 20 caught"
cluster_014,2026-12-22,mxu_cluster,function,5c68605,-,-,-,-,-,-,"the same checks on cluster_014's databases at 5c68605: 5 checks pass; mutants 28 of 30 and 18 of 20 caught; gatesim 24 of 24"
tile_014,2026-12-22,mxu_tile,release,1ccb358,0.024,0.000,0.009,0,0,5406,"signoff run --release on tile_014's databases against the figures of its recording runs: SIGNOFF PASS with 29 checks, record 17 of 17; runs/excerpts/cluster_014_release.txt"
cluster_014,2026-12-22,mxu_cluster,release,1ccb358,0.031,0.000,0.006,0,0,3189,"signoff run --release on cluster_014's databases: SIGNOFF PASS with 30 checks, record 18 of 18, levels and lock passing"
cluster_014,2026-12-22,both,handoff,e4b8d67,-,-,-,-,-,-,"make handoff and make handoff-check on the databases of tile_014 and cluster_014: 13 view items at each level and 31 UPF items pass; runs/excerpts/cluster_014_handoff.txt"
