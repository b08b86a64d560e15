lassign $argv out_dir view_dir threads sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# LVT at the slow corner is read first and sets the units. SLVT is taken where
# a path needs it. RVT is read only for the cells that the RTL and the SDC name.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $view_dir/$macro.lib
}

# Every register needs a scan twin for the swap after the floorplan, and SDFH
# (with QN only) is the twin of DFFHQN. The thin cells are barred as in layout.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
    DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* DHL* DLL* ICG*
}
set clock_gate_cell ICGx5_ASAP7_75t_L
unset_dont_use $clock_gate_cell

# WIRES
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    {*}[glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef] \
    $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# REGISTERS
# Sign-off pairs the final registers with the RTL's by name, so none is
# merged, dropped or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ctl_rst_n}
# Gates of up to 24 registers let the 1.0 GHz grade's tree reach more of its registers without a buffer
# under each gate.
set gate_bits [dict get {850mhz 32 1ghz 24} $::env(CABAC_GRADE)]
set_clock_gating -cells $clock_gate_cell -min_bits 16 -max_bits $gate_bits

# Modules are kept in name only, so that cells can be counted by unit and the
# layout can find the switched engines by instance path.
set_keep_hierarchy -all -across

# The design file's defines come as NAME=VALUE in SYNTH_DEFINES.
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend define_options -define $define
    }
}
read_rtl -top cabac_enc {*}$define_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims at a late derate 5% over sign-off's, which leaves room for
# what placement, the clock tree and legalization lose.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort high -stages $out_dir/hints
write_hints $out_dir/hints

# RESULTS
write_netlist -flat -paths $out_dir/cabac_enc.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
