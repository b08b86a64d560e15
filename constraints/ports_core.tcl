source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# WEST EDGE: SYNTAX ELEMENTS, ROW COMPLEXITY AND QP
set west_inputs [get_ports {se_valid* se_data* cx_valid cx_data*}]
set west_outputs [get_ports {se_ready* cx_ready qp_valid qp_data*}]
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max $west_budget $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# EAST EDGE: BITSTREAM
set east_inputs [get_ports bs_ready*]
set east_outputs [get_ports {bs_valid* bs_data* bs_last* bs_bytes*}]
set_input_delay {*}$core_outside -max $east_budget $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# RESET
set_input_delay {*}$core_outside -max $other_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
