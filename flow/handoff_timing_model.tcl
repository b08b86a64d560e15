# TIMING MODEL OF ONE MODE AND CORNER
# The session holds one corner only, because with several loaded the fast view takes the slow corner's
# clock-to-output. The SDC has no set_driving_cell, which the model would otherwise count into every arc.
set mode $::env(HANDOFF_MODE)
set timing_corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_DIR)/flow/view_libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(HANDOFF_DB)/6_final.v
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(HANDOFF_SPEF)

# SRAM NOTE
# The model is written to a scratch file, and the note on the SRAM views goes in after its first line.
set macros [lsort -unique [lmap cell [get_cells -filter "ref_name =~ fake*"] { get_property $cell ref_name }]]
if {![llength $macros]} {
    error "no SRAM found in the design"
}
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $model.part

set handle [open $model.part]
set text [read $handle]
close $handle
set first [string first \n $text]
set note [join [list \
    "/* Timing model of the routed cabac_enc in mode $mode at the $timing_corner corner, written by" \
    "   flow/handoff_timing_model.tcl from the extracted parasitics. The SRAMs ([join $macros {, }]) have" \
    "   typical views only, timed with a 10% derate here, so every arc through them is an estimate. */"] \n]
set handle [open $model.part w]
puts -nonewline $handle "[string range $text 0 $first]$note\n[string range $text [expr {$first + 1}] end]"
close $handle
file rename -force $model.part $model
