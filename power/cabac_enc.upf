upf_version 2.1

# SUPPLY PORTS AND NETS
# VDD_SW is switched on the board, so the block has no power switch of its own.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# SUPPLY SETS
create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
# Each switched engine is a domain of its own on the one VDD_SW rail, because each has its own clamp
# enable. An engine's SRAMs and root clock gate lie inside its instance.
create_power_domain PD_TOP -elements {.}
create_power_domain PD_ENGINE_2 -elements {g_engine[2].u_engine}
create_power_domain PD_ENGINE_3 -elements {g_engine[3].u_engine}

associate_supply_set SS_VDD -handle PD_TOP.primary
associate_supply_set SS_VDD_SW -handle PD_ENGINE_2.primary
associate_supply_set SS_VDD_SW -handle PD_ENGINE_3.primary

# ISOLATION
# The clamps are instantiated in the RTL beside each engine (g_engine[e].u_iso), one AND gate per output
# bit, so no isolation cell is to be inserted. The enable is the isolation bit of power control gated by
# test_mode low at the output of the kept gate u_enable_gate. Inputs of the switched engines need none.
set_isolation iso_engine_2 -domain PD_ENGINE_2 -applies_to outputs -clamp_value 0 \
    -isolation_signal {g_engine[2].u_iso.u_enable_gate/Y} -isolation_sense high -location parent
set_isolation iso_engine_3 -domain PD_ENGINE_3 -applies_to outputs -clamp_value 0 \
    -isolation_signal {g_engine[3].u_iso.u_enable_gate/Y} -isolation_sense high -location parent

use_interface_cell clamp_engine_2 -domain PD_ENGINE_2 -strategy iso_engine_2 -lib_cells {AND2x2_ASAP7_75t_L}
use_interface_cell clamp_engine_3 -domain PD_ENGINE_3 -strategy iso_engine_3 -lib_cells {AND2x2_ASAP7_75t_L}

# POWER STATES
add_power_state SS_VDD \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_VDD_SW \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_ENGINE_2 -state RUN {-logic_expr {SS_VDD_SW == ON}} -state OFF {-logic_expr {SS_VDD_SW == OFF}}
add_power_state PD_ENGINE_3 -state RUN {-logic_expr {SS_VDD_SW == ON}} -state OFF {-logic_expr {SS_VDD_SW == OFF}}

# VDD never goes off while VDD_SW is on, so the block has exactly two states.
add_power_state PD_TOP \
    -state ALL_ON {-logic_expr {SS_VDD == ON && PD_ENGINE_2 == RUN && PD_ENGINE_3 == RUN}} \
    -state SWITCHED_OFF {-logic_expr {SS_VDD == ON && PD_ENGINE_2 == OFF && PD_ENGINE_3 == OFF}}
