source $::env(PROJECT_DIR)/flow/eco_view.tcl

# PATHS THROUGH THE CHANGE
# The worst setup and hold path into the data pin of each register that the ECO feeds.
set handle [open $::env(ECO_PATH_REPORT) w]
puts $handle "register,setup_ps,hold_ps,setup_startpoint,hold_startpoint"
set registers {}
foreach cell [get_cells $::env(ECO_PATH_REGISTERS)] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend registers [list $cell $pin]
        }
    }
}
if {![llength $registers]} {
    error "no register matches $::env(ECO_PATH_REGISTERS)"
}
foreach entry $registers {
    lassign $entry register pin
    set row [list [get_full_name $register]]
    set starts {}
    foreach min_max {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1] 0]
        if {$path eq ""} {
            error "no $min_max path to [get_full_name $pin]"
        }
        lappend row [format %.1f [get_property $path slack]]
        lappend starts [get_full_name [get_property $path startpoint]]
    }
    puts $handle [join [concat $row $starts] ,]
}
close $handle
