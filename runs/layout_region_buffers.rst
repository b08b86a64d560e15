Port buffers in the switched region
====================================

Placeholder netlist, placement. Cells that repair adds join no group, so ``region_groups.tcl`` gives each
the domain of the cell that drives it, and a cell without a driving cell that of its loads.

What failed
-----------

The DEF's VDD_SW group listed the flow's port buffers::

    GROUPS 1 ;
        - VDD_SW load_slew4632 load_slew4631 load_slew4630
             load_slew4628 input673 input672 input586
             input585 input584 input583 input582

An input buffer is driven by a port, not a cell, so the rule fell back on its loads, which lie in engines 2
and 3. The buffers were then placed in the region, away from their pins north of the boundary, and on the
supply that the board switches off.

Fix
---

A cell whose input comes from a port stays on VDD, whatever it drives.

==============================  =======================
Run                             port buffers in VDD_SW
==============================  =======================
driver or loads                 all of engines 2 and 3
fed from a port stays on VDD    none
==============================  =======================

On the synthesized netlist the rule added no cell to VDD_SW in global placement or detailed placement. The
placer itself put the buffers that it added on switched nets into the group, and ``region_supply.tcl``
found all 24,054 instances in the region already on VDD_SW.
