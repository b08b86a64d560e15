# openroad -no_init -exit scripts/upf_read.tcl, with UPF_NETLIST, UPF_FILE and UPF_OUT set, and UPF_TOP where the
# netlist's module is not cabac_enc
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(UPF_NETLIST)
set upf_file $::env(UPF_FILE)
set out_file $::env(UPF_OUT)

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef] {
    read_lef $lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $netlist
link_design [expr {[info exists ::env(UPF_TOP)] ? $::env(UPF_TOP) : "cabac_enc"}]
set block [ord::get_db_block]

# SUPPLY COMMANDS
# OpenROAD has no command for supplies, supply sets or power states. These are recorded here, and the
# names that they use are checked below.
set supply_nets {}
set supply_sets {}
set passed_over {}
set faults {}
proc record {command} {
    dict incr ::passed_over $command
}
proc upf_version {version} {
    record upf_version
}
proc create_supply_port {name args} {
    record create_supply_port
}
proc create_supply_net {name} {
    record create_supply_net
    lappend ::supply_nets $name
}
proc connect_supply_net {net -ports port} {
    record connect_supply_net
    if {$net ni $::supply_nets} {
        lappend ::faults "connect_supply_net: unknown net $net"
    }
}
proc create_supply_set {name args} {
    record create_supply_set
    foreach {option function} $args {
        if {$option ne "-function" || [lindex $function 1] ni $::supply_nets} {
            lappend ::faults "create_supply_set $name: bad function $option $function"
        }
    }
    lappend ::supply_sets $name
}
proc associate_supply_set {set -handle handle} {
    record associate_supply_set
    lassign [split $handle .] domain
    lappend ::associations [list $set $domain]
}
proc add_power_state {object args} {
    record add_power_state
    lappend ::power_states $object
}

read_upf -file $upf_file

# CHECKS AGAINST THE NETLIST
set names {}
foreach inst [$block getInsts] {
    lappend names [string map {\\ ""} [$inst getName]]
}
set domains {}
foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    lappend domains $name
    foreach element [$domain getElements] {
        if {$element eq "."} {
            continue
        }
        set count [llength [lsearch -all -glob $names "[string map {[ \\[ ] \\]} $element].*"]]
        puts "UPF: domain $name element $element holds $count cells"
        if {$count == 0} {
            lappend faults "domain $name: no cell under $element"
        }
    }
}
foreach association $associations {
    lassign $association set domain
    if {$set ni $supply_sets || $domain ni $domains} {
        lappend faults "associate_supply_set: unknown $set or $domain"
    }
}
foreach object $power_states {
    if {$object ni $supply_sets && $object ni $domains} {
        lappend faults "add_power_state: unknown object $object"
    }
}
set strategies 0
foreach isolation [$block getIsolations] {
    incr strategies
    set signal [$isolation getIsolationSignal]
    lassign [split $signal /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        lappend faults "isolation [$isolation getName]: no pin $signal"
    } else {
        puts "UPF: isolation [$isolation getName] of [[$isolation getPowerDomain] getName] on $signal, cell [[$inst getMaster] getName]"
    }
    set clamp_cells [lmap master [$isolation getIsolationCells] {$master getName}]
    if {[llength $clamp_cells] == 0} {
        lappend faults "isolation [$isolation getName]: no interface cell"
    }
    puts "UPF: isolation [$isolation getName] implemented by $clamp_cells"
}

# RESULT
write_upf $out_file
puts "UPF: OpenROAD read [llength $domains] power domains ([join $domains {, }]) and $strategies isolation strategies"
dict for {command count} $passed_over {
    puts "UPF: recorded outside OpenROAD: $command x$count"
}
foreach fault $faults {
    puts "UPF FAULT: $fault"
}
if {[llength $faults] || [llength $domains] == 0 || $strategies == 0} {
    puts "UPF READ FAIL"
    exit 1
}
puts "UPF READ PASS"
