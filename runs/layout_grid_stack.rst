Power grid: M7 straps under the mesh
=====================================

Bring-up of the floorplan stages on a placeholder netlist with the block's ports, its ten SRAMs under
their instance names and about 52,000 cells. The run stopped in the grid step, before placement.

What failed
-----------

The first grid carried M1 and M2 rails, straps on M5 and M6, and the M8 and M9 mesh, with the mesh joined
to M6 by a via stack through M7 and no M7 metal. pdngen removed all 4,398 VSS vias of that stack, found
the VSS grid cut in two, built it again and stopped with PDN-0179, unable to repair the channels.

A grid on M1, M2, M5 and M6 alone built cleanly, and so did one with M8 and M9 joined through real M7
straps. The stacked vias of the two nets could not be placed side by side on M7 without metal there.

Two more faults showed up in the same step:

- pdngen could not find the SRAMs by name (PDN-1030). It unescapes the instance names it is given once,
  so the brackets of ``g_engine[0]`` must be escaped a second time.
- It skipped macros whose placement status was LOCKED as not fixed (PDN-1050). The macro script now
  leaves them FIRM.

Fix
---

M7 straps of 0.544 um on a 10.8 um pitch were added to both domains' grids, joined to M6 with a cut pitch
of 0.078 um and to M8 with the default. The VSS cut-off that remains after pdngen is the domain boundary
itself, which ``grid_finish.tcl`` closes by joining the VSS straps on M5 and M9.

============================  ===============  ==============================
Grid                          pdngen result    check_power_grid
============================  ===============  ==============================
M1 M2 M5 M6, M8 M9 over M6    PDN-0179, stop   not reached
same with M7 straps           built            VDD, VDD_SW, VSS all connected
============================  ===============  ==============================

Not checked: the via cut spacing of the deck on M6 to M9, which only sign-off's DRC reads.
