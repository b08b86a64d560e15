# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, and set_layer_rc -via reaches only the estimates, so the
# extraction takes the platform's via figures from the database's own layers.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {match via kohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $handle]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
}
close $handle
