# The clock gates' sequential views come from the run-time copies, whose clock arcs carry no condition on
# SE, so that gated registers stay timed in scan shift.
set corner $::env(CORNERS)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    set copy $::env(VIEW_DIR)/[file tail $library]
    if {[file exists $copy]} {
        set library $copy
    }
    read_liberty $library
}
