# The group totals come from the same session as the per-instance figures, so both see one annotation.
source [file normalize scripts/power_window.tcl]

# ARRIVALS
# The clock_domains property of a pin is empty until arrivals exist.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

proc names {objects} {
    set result {}
    foreach object $objects {
        lappend result [get_full_name $object]
    }
    if {$result eq ""} {
        return "-"
    }
    return [join $result ,]
}

# INSTANCES
report_power -instances [get_cells *] -format json -digits 6 > $::env(INSTANCE_POWER)
set handle [open $::env(INSTANCE_FILE) w]
foreach instance [get_cells *] {
    set flags {}
    foreach property {is_sequential is_clock_gate is_buffer is_inverter is_macro is_memory} {
        lappend flags [expr {[get_property $instance $property] ? 1 : 0}]
    }
    puts $handle "[get_full_name $instance]\t[get_property $instance ref_name]\t[join $flags \t]"
}
close $handle

# PINS
# One line a connected pin: its net, activity as toggle rate, duty and origin, the clocks that reach it as a clock and
# the clocks of the data that arrives there.
set handle [open $::env(PIN_FILE) w]
foreach pin [get_pins *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set net_name [get_full_name $net]
    lassign [get_property $pin activity] toggles duty origin
    puts $handle [join [list [get_full_name $pin] [get_property $pin direction] $net_name $toggles $duty $origin \
                            [names [get_property $pin clocks]] [names [get_property $pin clock_domains]]] \t]
}
foreach port [get_ports *] {
    puts $handle "[get_full_name $port]\tport_[get_property $port direction]\t[get_full_name $port]"
}
close $handle

# NETS
set handle [open $::env(NET_FILE) w]
foreach net [get_nets *] {
    puts $handle "[get_full_name $net]\t[get_property $net capacitance]\t[get_property $net pin_capacitance]"
}
close $handle
