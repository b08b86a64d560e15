set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing, so the scan flops cannot get their enable"
}

# SCAN FLOP SWAP
# ASAP7's SDFH and SDFL have the QN output of DFFHQN and DFFLQN, so the swap keeps polarity. Until the
# chains are stitched after global placement, each flop's SI takes its own QN, a chain of one. Shared tie
# cells are no cheaper: repair gives every tied pin a tie of its own (13,218 more cells).
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$old_master getName] -> edge drive suffix]} {
        continue
    }
    set new_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$new_master eq "NULL"} {
        error "no scan twin SDF${edge}x${drive}_$suffix for [$inst getName]"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    set group [$inst getGroup]
    set dont_touch [$inst isDoNotTouch]
    set from_netlist [expr {[odb::dbBoolProperty_find $inst netlist] ne "NULL"}]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_flop findITerm SI] connect [dict get $nets QN]
    }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    if {$dont_touch} {
        $scan_flop setDoNotTouch 1
    }
    if {$from_netlist} {
        odb::dbBoolProperty_create $scan_flop netlist 1
    }
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "Scan swap: $swapped flops replaced by scan flops, $left DFFHQN or DFFLQN left"
if {$left > 0} {
    error "scan swap left $left flops without scan"
}
