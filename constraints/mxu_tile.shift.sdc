# mxu_tile scan shift mode (ps, fF)

# Core clock, 100 MHz shift
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# In shift every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
# The split follows the functional mode, with 63% of the period (6300 of
# 10000 ps) for the top and the rest for the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Lockstep controls and reset
set_input_delay {*}$outside -max 6300 [get_ports {rst_n run}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n run}]

# Activation stream
set_input_delay {*}$outside -max 6300 [get_ports {act_valid act_first act_pass act_scale[*] act_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {act_valid act_first act_pass act_scale[*] act_data[*]}]
set_output_delay {*}$outside -max 6300 [get_ports act_credit]
set_output_delay {*}$outside -min 0 [get_ports act_credit]

# Weight-load stream
set_input_delay {*}$outside -max 6300 [get_ports {wgt_valid wgt_scale wgt_addr[*] wgt_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wgt_valid wgt_scale wgt_addr[*] wgt_data[*]}]

# Result stream
set_input_delay {*}$outside -max 6300 [get_ports res_pop]
set_input_delay {*}$outside -min 0 [get_ports res_pop]
set_output_delay {*}$outside -max 6300 [get_ports {res_valid res_pass res_index[*] res_data[*] res_full}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_pass res_index[*] res_data[*] res_full}]

# Scan chains
set_input_delay {*}$outside -max 6300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
