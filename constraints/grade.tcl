# SPEED GRADE
# The grade comes from the Tcl variable cabac_grade where it is set, else from CABAC_GRADE in the environment.
# A session without either stops here, so that no grade is taken by default.
if {[info exists cabac_grade]} {
    set grade_name $cabac_grade
} elseif {[info exists ::cabac_grade]} {
    set grade_name $::cabac_grade
} elseif {[info exists ::env(CABAC_GRADE)]} {
    set grade_name $::env(CABAC_GRADE)
} else {
    error "no speed grade: set cabac_grade or CABAC_GRADE to 850mhz or 1ghz"
}

switch -exact -- $grade_name {
    850mhz { set core_period 1176 }
    1ghz { set core_period 1000 }
    default { error "unknown speed grade '$grade_name': 850mhz or 1ghz" }
}

# ctl_clk is core_clk divided by two in every grade.
set ctl_period [expr {2 * $core_period}]
