foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# CONSTRAINTS
# The functional mode with the tree built. Derates are taken off, so that latency and skew are the tree's own.
set constraints_dir [file normalize constraints]
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# TREE WALK
# From each clock port through buffers, inverters and clock gates to the sinks: flop clock pins and SRAM clock
# pins. Each sink is written with the number of buffers and inverters above it and its rising-edge arrival. An
# inverting path would pair that arrival with the falling edge, so it stops the walk.
set handle [open $::env(SINK_FILE) w]
puts $handle "clock kind pin cells late early"
foreach clock {core_clk ctl_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "no port $clock"
    }
    set queue [list [list [$port getNet] 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}] \
                    [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
                continue
            }
            if {[string match ICG* $master] && $pin_name eq "CLK"} {
                lappend queue [list [[$inst findITerm GCLK] getNet] $depth $inverted]
                continue
            }
            if {$inverted} {
                error "clock $clock reaches [$inst getName]/$pin_name inverted"
            }
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {[[$inst getMaster] isSequential] && $pin_name eq "CLK"} {
                set kind flop
            } else {
                error "clock $clock reaches [$inst getName]/$pin_name ($master), which is neither tree nor sink"
            }
            set pin [get_pins [$inst getName]/$pin_name]
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            puts $handle [format "%s %s %s %d %s %s" $clock $kind [get_full_name $pin] $depth \
                [expr {$late eq "" ? "none" : $late}] [expr {$early eq "" ? "none" : $early}]]
        }
    }
}
close $handle
