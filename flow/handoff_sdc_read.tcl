# HAND-OFF SDC READ-BACK
# Every line printed between the two markers comes from reading the SDC.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

puts "SDC READ BEGIN"
read_sdc $::env(HANDOFF_SDC)
puts "SDC READ END"

# TIMING
set_propagated_clock [all_clocks]
puts "SDC CLOCKS [llength [all_clocks]]"
report_checks -path_delay max -format end -group_path_count 1
puts "SDC DONE"
