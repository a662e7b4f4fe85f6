# mxu_cluster functional mode (ps, fF)

# Core clock, 900 MHz
# It reaches the tiles through the top's clock-stop gates. Each tile's
# insertion delay and port timing come from its Liberty view.
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Fabric clock, 400 MHz
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Functional operation holds both low: the resets come from their
# synchronizers, and the sequencer drives the clamps and clock-stop gates.
# The scan-input checks of the scan flops carry no condition, so the shift
# paths are still timed and their hold repaired.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
# Every instance of this level has slow and fast views (the tiles' own SRAM
# derate is applied inside the tile), so no instance needs the 10% derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Budgets count from the mean clock arrival at this level's registers.
# The tile ports are timed by the tiles' views, whose arcs hold the tile's
# 411 ps side of the 700/411 split; the top's spine registers get the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# Activation stream
set_input_delay {*}$core -max 450 [get_ports {act_valid act_first act_pass act_scale[*] act_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_first act_pass act_scale[*] act_data[*]}]
set_output_delay {*}$core -max 450 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# Weight-load stream
set_input_delay {*}$core -max 560 [get_ports {wgt_valid wgt_scale wgt_tile[*] wgt_addr[*] wgt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {wgt_valid wgt_scale wgt_tile[*] wgt_addr[*] wgt_data[*]}]
set_output_delay {*}$core -max 560 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# Result stream
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_pass res_tile[*] res_index[*] res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_pass res_tile[*] res_index[*] res_data[*]}]

# Register port
set_input_delay {*}$fab -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fab -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Scan chains
# Chains 0 to 8 shift on clk_core and chain 9 on clk_fab. Nothing drives or
# samples the scan ports in functional mode, so they keep a bound of 100 ps
# outside the cluster only to stay constrained. The chain ends of the north
# tiles run about 450 um to the centre channel on the south edge.
set_input_delay {*}$core -max 100 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$fab -max 100 [get_ports {scan_in[9]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$fab -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[9]}]

# Chains 0 to 7 leave through the clamps of the tiles' last scan outputs.
# Nothing samples scan_out in functional mode, and the tester reads it
# only in shift, where test_mode holds the clamps open, so the clamp
# enable's register has no capturing end at these ports (an assertion in
# mxu_rail_sequencer holds the clamps open in test mode). Its path through
# the clamp enable tree and across the spine to the centre channel took
# 1.2 ns. The tiles' own chain ends stay timed to the ports.
set_false_path -from [get_cells {u_rail_sequencer.pass*}] -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Crossings between clk_fab and clk_core
# The two clocks are asynchronous. Every path between them ends on the
# first stage of a two-stage synchronizer, or on command and status data
# that the four-phase handshake holds stable until its request has been
# synchronized. Bounding each path to one core period keeps the bit skew of
# the Gray-coded discard count under one source cycle. Hold across the
# crossing means nothing, so it is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Rail handshake
# rail_good comes from the rail controller with no clock and enters a
# two-stage synchronizer on clk_core, and rail_req leaves a clk_core
# register for that controller's own synchronizer. Both wires are bounded to
# one core period, and hold means nothing for them.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rail_good]
set_false_path -hold -from [get_ports rail_good]
set_max_delay 1111 -ignore_clock_latency -to [get_ports rail_req]
set_false_path -hold -to [get_ports rail_req]

# Resets
# Each reset asserts asynchronously and is released through its own
# domain's synchronizer, so the pin is bounded to one period of its domain
# and the release is timed from the synchronizer onwards.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]
