# OUTPUT BUFFERS BEHIND CLAMPS
# The flow's port buffering skips a port whose driver is dont_touch, and the clamps of engines 2 and 3
# drive their output ports directly. Each such port gets its buffer here, beside the port and on VDD.
# The clamp's mark is lifted only for the reconnection.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 1.0]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch]} {
        continue
    }

    set buffer [odb::dbInst_create $block $buffer_master clamp_output$added]
    set inner [odb::dbNet_create $block clamp_output_net$added]
    set clamp [$driver getInst]
    $clamp setDoNotTouch 0
    $driver disconnect
    $driver connect $inner
    $clamp setDoNotTouch 1
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, [$box xMin]))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    odb::dbBoolProperty_create $buffer netlist 1
    incr added
}
puts "Clamp outputs: $added output ports given a buffer behind their clamp"

# PORT BUFFERS KEPT
# Repair after the clock tree once removed the input buffer of scan_in[2] and drove the port net from a new
# inverter, which the region then took into VDD_SW. Every buffer on a port net is kept under dont_touch
# from here on, so the ports keep their always-on buffers.
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "Port buffers: $kept kept under dont_touch"
