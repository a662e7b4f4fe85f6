# mxu_cluster scan shift mode (ps, fF)

# Core clock, 100 MHz shift
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Fabric clock, 100 MHz shift
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: every scan flop takes its scan input, the resets come straight
# from their pins, the clamps pass and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# The tester drives and samples every pin at 40% of the shift period from
# the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# Scan chains
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$fab -max 4000 [get_ports {scan_in[9]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$fab -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[9]}]

# Activation stream
set_input_delay {*}$core -max 4000 [get_ports {act_valid act_first act_pass act_scale[*] act_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_first act_pass act_scale[*] act_data[*]}]
set_output_delay {*}$core -max 4000 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# Weight-load stream
set_input_delay {*}$core -max 4000 [get_ports {wgt_valid wgt_scale wgt_tile[*] wgt_addr[*] wgt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {wgt_valid wgt_scale wgt_tile[*] wgt_addr[*] wgt_data[*]}]
set_output_delay {*}$core -max 4000 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# Result stream
set_input_delay {*}$core -max 4000 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 4000 [get_ports {res_valid res_pass res_tile[*] res_index[*] res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_pass res_tile[*] res_index[*] res_data[*]}]

# Register port
set_input_delay {*}$fab -max 4000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab -max 4000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fab -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Crossings between clk_fab and clk_core
# The tester runs both clocks at 10 ns but not from one source. The
# functional crossings still end on synchronizers or on data that a
# handshake holds, and no chain crosses, so each path is bounded to one
# shift period and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Rail handshake
# rail_req is held high in test mode. rail_good still enters its
# synchronizer with no clock, so its wire is bounded and hold means nothing.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rail_good]
set_false_path -hold -from [get_ports rail_good]

# Resets
# In test mode both resets come straight from their pins to every register
# of their domain. The tester holds them inactive while it shifts, so the
# pins are bounded to one shift period and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]
