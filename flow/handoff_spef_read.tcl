set handle [open $::env(SPEF_LIBS)]
set libraries [split [string trim [read $handle]] \n]
close $handle

# NETLIST
foreach library $libraries {
    read_liberty $library
}
puts "Hand-off: reading $::env(SPEF_NETLIST)"
read_verilog $::env(SPEF_NETLIST)
link_design $::env(SPEF_TOP)

# PARASITICS
read_spef $::env(SPEF_FILE)
report_parasitic_annotation -report_unannotated
