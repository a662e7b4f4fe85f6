# Mondulkiro-MXU cluster power intent
upf_version 2.1
set_design_top mxu_cluster

# Domains
# The top's logic, its clock tree, the rail sequencer and the clamps are on
# the always-on rail. The eight tiles, each with its own grid, are on the
# switched rail that the chip's rail controller turns off.
create_power_domain PD_AON -include_scope
create_power_domain PD_TILE -elements {g_tile[0].u_tile g_tile[1].u_tile g_tile[2].u_tile g_tile[3].u_tile g_tile[4].u_tile g_tile[5].u_tile g_tile[6].u_tile g_tile[7].u_tile}

# Supply ports and nets
create_supply_port VDD_AON
create_supply_port VDD_TILE
create_supply_port VSS
create_supply_net VDD_AON -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_TILE -domain PD_TILE
create_supply_net VSS -domain PD_TILE -reuse
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_TILE -ports VDD_TILE
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_TILE -primary_ground_net VSS

# Rail states
# VDD_TILE is switched outside the cluster; rail_req and rail_good are its
# handshake with the chip's rail controller.
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_TILE -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst cluster_states -supplies {VDD_AON VDD_TILE VSS}
add_pst_state running -pst cluster_states -state {ON ON GND}
add_pst_state tiles_off -pst cluster_states -state {ON OFF GND}

# Isolation
# Every tile output passes an AND gate of the top (mxu_clamp), placed in the
# always-on domain and driven low while clamp_pass is low. The clamps are in
# the RTL, so the strategy only records them: no cell is to be inserted.
set_isolation tile_outputs -domain PD_TILE -applies_to outputs \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 -isolation_signal clamp_pass -isolation_sense low \
    -location parent
use_interface_cell tile_clamps -strategy tile_outputs -domain PD_TILE \
    -lib_cells {AND2x2_ASAP7_75t_R}

# Tile inputs need no isolation: the top drives them from VDD_AON and holds
# them low while the tiles are off. Both rails run at the same voltage, so
# there is no level shifter.
