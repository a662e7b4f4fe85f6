# mxu_tile functional mode (ps, fF)

# Core clock, 900 MHz
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# The top holds scan_en low in functional operation. The scan-input checks
# of the scan flops carry no condition, so the shift paths are still timed
# and their hold repaired.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
# The top drives every tile input, the clock included, from a buffer or a
# register of moderate strength, and every output feeds a clamp gate across
# the spine.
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
# Every tile input is captured by a register at the port and every output
# leaves from a register, so a path across the boundary is the top's register,
# its spine wiring and repeaters, on outputs the clamp, and then only the
# tile's port buffer and the short wire to the edge register. The top gets
# 700 ps of the 1111 ps and the tile keeps 411 ps, from which uncertainty and
# setup come off. The top uses the same 700/411 split for its side. Hold is
# checked with no outside delay, against the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Lockstep controls and reset
set_input_delay {*}$outside -max 700 [get_ports {rst_n run}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n run}]

# Activation stream
set_input_delay {*}$outside -max 700 [get_ports {act_valid act_first act_pass act_scale[*] act_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {act_valid act_first act_pass act_scale[*] act_data[*]}]
set_output_delay {*}$outside -max 700 [get_ports act_credit]
set_output_delay {*}$outside -min 0 [get_ports act_credit]

# Weight-load stream
set_input_delay {*}$outside -max 700 [get_ports {wgt_valid wgt_scale wgt_addr[*] wgt_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wgt_valid wgt_scale wgt_addr[*] wgt_data[*]}]

# Result stream
set_input_delay {*}$outside -max 700 [get_ports res_pop]
set_input_delay {*}$outside -min 0 [get_ports res_pop]
set_output_delay {*}$outside -max 700 [get_ports {res_valid res_pass res_index[*] res_data[*] res_full}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_pass res_index[*] res_data[*] res_full}]

# Scan chains
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
