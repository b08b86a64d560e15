# DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# LOADS
set_load 4 [all_outputs]
set_load 8 [get_ports {bs_valid* bs_data* bs_last* bs_bytes*}]
