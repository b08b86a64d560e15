source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival core_clk]

# SCAN
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$test_outside -max $other_budget $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
set_output_delay {*}$test_outside -max $other_budget [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out*]
