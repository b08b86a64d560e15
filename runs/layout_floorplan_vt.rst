Floorplan repair and the Vt mix
================================

Placeholder netlist of about 52,000 cells, floorplan to detailed placement.

What failed
-----------

After the first placement, 26,904 of 59,247 cells were RVT, although RVT is barred for new cells and the
netlist held only 134 (the clock gates and clamps that the RTL names). A count per stage found the step::

    1_synth         L 47753  SL 3865  R 134
    2_1_floorplan   R 39654  L 9080   SL 3235
    3_3_place_gp    R 26916  L 28089  SL 4228

The flow's floorplan step runs a setup repair with a Vt swap before it has read the dont-use list, which
the flow only sets from global placement on. With slack to spare, the repair traded LVT for RVT.

Fix
---

The outline hook, which runs first in the floorplan step, now calls ``set_dont_use`` with the project's
list. The flow's own dont-use list from the platform is overridden in the design configuration, since the
platform sets it after that file.

===============================================  ========  ========  =======
Placed design                                    LVT       SLVT      RVT
===============================================  ========  ========  =======
placeholder netlist, before                      28,103    4,240     26,904
synthesized netlist, after (taps included)       55,419    4,586     0
===============================================  ========  ========  =======

The placeholder's own figures after the fix were not counted by Vt before it was replaced by the
synthesized netlist; its SLVT share after the fix was 4,838 of 54,176 cells (8.9%). On the synthesized
netlist, 4,586 of 56,348 cells (8.1%) are SLVT after placement, against 3,431 out of synthesis.
