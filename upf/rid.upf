# Belfort-RID power intent

upf_version 2.0

# Supply ports and nets
create_supply_port VDD_AO
create_supply_port VDD_RIM
create_supply_port VSS
create_supply_net VDD_AO
create_supply_net VDD_RIM
create_supply_net VSS
connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_RIM -ports VDD_RIM
connect_supply_net VSS -ports VSS

# Power domains
create_power_domain PD_AO -include_scope
create_power_domain PD_RIM -elements {u_rim}
set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS
set_domain_supply_net PD_RIM -primary_power_net VDD_RIM -primary_ground_net VSS

# Power states
# VDD_RIM is switched on the board, so the block holds no power switch.
add_port_state VDD_AO -state {ON 0.7}
add_port_state VDD_RIM -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst rid_states -supplies {VDD_AO VDD_RIM VSS}
add_pst_state both_on -pst rid_states -state {ON ON GND}
add_pst_state rim_off -pst rid_states -state {ON OFF GND}

# Isolation
# The clamps already stand in the RTL, in u_iso on the always-on side: an AND2 on every output of u_rim, opened by
# the clamp control. The strategy describes them and maps them to that cell, so no tool adds a second clamp. The
# control is named by the output pin of its gate, which keeps its name in the flat netlist and the layout, where
# the net u_iso/clamp_open does not.
set_isolation iso_rim -domain PD_RIM -applies_to outputs -clamp_value 0 \
    -isolation_signal u_iso/u_ctrl/u_cell/Y -isolation_sense low -location parent
use_interface_cell iso_rim_clamps -domain PD_RIM -strategy iso_rim -lib_cells {AND2x2_ASAP7_75t_R}
