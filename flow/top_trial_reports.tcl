read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_ABSTRACT)
read_def $::env(TOP_DEF)

# CHECKS ON THE ROUTED TOP
drt::check_drc -output_file $::env(TOP_WORK)/openroad_drc.rpt
report_wire_length -detailed_route -summary
