source /opt/signoff/sdc.tcl
set ctl_outside [at_mean_arrival ctl_clk]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                           s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rresp* s_axi_rdata*}]
set_input_delay {*}$ctl_outside -max $axi_budget $axi_inputs
set_input_delay {*}$ctl_outside -min 0 $axi_inputs
set_output_delay {*}$ctl_outside -max $axi_budget $axi_outputs
set_output_delay {*}$ctl_outside -min 0 $axi_outputs

# INTERRUPT AND RESET
set_output_delay {*}$ctl_outside -max $other_budget [get_ports irq]
set_output_delay {*}$ctl_outside -min 0 [get_ports irq]
set_input_delay {*}$ctl_outside -max $other_budget [get_ports ctl_rst_n]
set_input_delay {*}$ctl_outside -min 0 [get_ports ctl_rst_n]
