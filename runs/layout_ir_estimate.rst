First static drop estimate
==========================

The drop is estimated on the placed grid at the typical corner (0.70 V), with each net fed over its own
bump pads at their full 16 um size on M9, as ``flow/ir_estimate.tcl`` does. The limit is the
specification's 2.4% at the 1x workload.

Current
-------

- Cells: ``report_power`` with every data net toggling 0.2 times a core clock period and the clocks at
  their own rate. Before the clock tree, a clock gate drives all of its registers and carries their clock
  net's switching power at one point. That power is spread over the registers, as the tree's leaf buffers
  will do. The tree's own buffers are not counted yet.
- SRAMs: the specification's 1x figures, 1.6, 1.2 and 2.0 mW per 128x64, 64x64 and 256x64 macro
  (15.2 mW in all), in place of the placeholder power of the kit's views.

On the synthesized netlist this gives 29.3 mW of cells and 44.5 mW in all, 1.9 W/mm2 of core.

Runs
----

The first estimate on the placeholder netlist read 4.4% on VDD. Its worst points were the root clock gates
(``u_rate_ctrl_gate.u_icg`` at 30.8 mV, against 11 mV for the worst 1% of pins), so the clock gates'
point loads were spread as above. That run read 1.8% on VDD.

On the synthesized netlist the die was 133.92 um tall. The bump row phased through the middle of the
region fell at y = 26.1 um, so the third row, at 126.1 um, missed the die by 0.14 um with its pad, and VDD
had two bumps::

    Bumps: 8 at a 50.0 um pitch, 2 VDD, 2 VDD_SW, 4 VSS

The outline now lets the north margin grow until the top bump row lies wholly on the die (2.43 um in
place of 2.16 um here), which gives twelve bumps, half of them VSS.

The first two runs on the synthesized netlist also counted the switching power of clock gates behind other
clock gates twice, when a gate received its share from the gate above and was then reset to its own
power. VSS then carried 46.4 mW against 44.5 mW of cells and SRAMs. The shares are now summed per
instance before they are set, and the third row is the corrected figure.

==============  ======  =============  ============  ============  ============
Run             Bumps   Cell power mW  VDD           VDD_SW        VSS
==============  ======  =============  ============  ============  ============
two VDD bumps   8       29.3           2.49% missed  1.32%         2.06%
three rows      12      29.3           1.09%         1.36%         1.40%
nested gates    12      29.3           1.09%         1.23%         1.39%
==============  ======  =============  ============  ============  ============

Open
----

- The clock tree's buffers, and the real activity of the workload, are not in the current. The worst
  net, VSS at 1.39%, leaves room for about 70% more current.
- The drop of the SRAMs' own grid is not modelled: each macro's power enters at its supply pins.
- The estimate runs in the layout tool's analysis with the extraction rules' M8 and M9 resistance;
  sign-off takes the kit's values.
