read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

# TOP WITH ONE BLOCK
# The block is the macro that the LEF holds, whatever its name, and the check holds that name to the view's.
set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
if {[llength $masters] != 1} {
    error "the LEF holds [llength $masters] macros, not one"
}
set handle [open $::env(HANDOFF_TOP) w]
puts $handle "module handoff_top ();\n  [[lindex $masters 0] getName] u_block ();\nendmodule"
close $handle
read_verilog $::env(HANDOFF_TOP)
link_design handoff_top

# MASTER AS READ
set block [ord::get_db_block]
set inst [$block findInst u_block]
if {$inst eq "NULL"} {
    error "the top holds no instance u_block"
}
set master [$inst getMaster]
set handle [open $::env(HANDOFF_DUMP) w]
puts $handle "MACRO [$master getName] [$master getType] [$master getWidth] [$master getHeight]\
    [[$master getLib] getDbUnitsPerMicron]"
foreach mterm [$master getMTerms] {
    puts $handle "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $handle "RECT [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach box [$master getObstructions] {
    puts $handle "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
puts "Hand-off: [$master getName] read with [llength [$master getMTerms]] pins and\
    [llength [$master getObstructions]] obstructions"
