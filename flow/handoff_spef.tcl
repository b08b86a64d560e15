# The extraction runs as the ECO timing view's does, on the routed DEF, so that the SPEF is the one that
# the view and sign-off time with.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]

# The session is given one corner, so the view and its Liberty list belong to that corner alone.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "extraction wants one corner in CORNERS, got '$corner'"
}

# EXTRACTION
source $::env(PROJECT_DIR)/flow/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# NETS WITHOUT METAL
# The extraction leaves out nets that have no metal at all, so the timer counts their drivers as
# unannotated. A net of one cell pin (an output that drives nothing) is appended with that pin and no
# capacitance, and so is an input port that nothing reads. A net of several pins without a wire would be
# an open, so it is left out for the read-back to find.
proc spef_name {name} {
    string map {. \\.} $name
}

set handle [open $::env(HANDOFF_SPEF) a]
set added 0
set opens 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        lappend pins "*P [$bterm getName] [dict get {INPUT I OUTPUT O INOUT B} [$bterm getIoType]]"
    }
    foreach iterm [$net getITerms] {
        set direction [dict get {INPUT I OUTPUT O INOUT B} [$iterm getIoType]]
        lappend pins "*I [spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName] $direction\
            *D [[[$iterm getInst] getMaster] getName]"
    }
    if {[llength $pins] > 1} {
        incr opens
    }
    if {[llength $pins] != 1} {
        continue
    }
    puts $handle "\n*D_NET [spef_name [$net getName]] 0\n*CONN\n[lindex $pins 0]\n*END"
    incr added
}
close $handle
puts "Hand-off: $added nets of one pin without metal added, $opens nets of several pins without metal"

# LIBERTY OF THE CORNER
set handle [open $::env(HANDOFF_SPEF_LIBS) w]
puts $handle [join $::env([string toupper $corner]_LIB_FILES) \n]
close $handle
