Scan chains stitched after global placement
============================================

The scan flops are stitched in the hook after global placement (``flow/scan_stitch.tcl``). Each flop is
sorted by supply (its group) and by the clock port above its clock pin, and the flops of each engine on
VDD_SW form a set of their own. ``flow/scan_chains.py`` gives every set as many of the 16 chains as keeps
the longest chain shortest, cuts each set into strips of equal count from west to east, and orders each
strip down its west half and back up its east half, so that both ends of a chain lie at the north edge
with the scan pins. It writes the order and, for each chain, its length and inversion parity to
``build/layout/results/asap7/cabac_enc/base/scan_chains.csv`` for the shift simulation.

Chains
------

Two netlists went through the stitch. The second is the one of the final layout.

===================  ==================  ==================  ==================  ==================
Domain               Flops, first        Chains, first       Flops, final        Chains, final
===================  ==================  ==================  ==================  ==================
VDD, core_clk        7,072               9 of 785 to 786     6,942               9 of 771 to 772
VDD, ctl_clk         557                 1                   557                 1
VDD_SW, engine 2     2,439               3 of 813            2,374               3 of 791 to 792
VDD_SW, engine 3     2,439               3 of 813            2,374               3 of 791 to 792
===================  ==================  ==================  ==================  ==================

On the first netlist (12,507 registers) the six switched chains were 13 flops over the 800 that the
specification allows. With chains kept within their domain, 16 chains of at most 800 flops were not
possible there: the switched engines needed 7 chains (4,878 flops), the VDD core_clk flops 9 and the
ctl_clk flops 1, which is 17. The final netlist has 12,247 registers, and every chain is within 800. The
margin is small (8 flops in the switched domain), so an RTL change that adds registers to engines 2 and 3
can break the limit again.

Every SDFH takes SI into QN inverted, so a chain of odd length returns the complement of what was shifted
in. On the final netlist eleven chains are odd. Each chain has a buffer at its scan_in and scan_out
ports, and the six switched chains end on an AND2 clamp (``scan_clamp_<chain>``) in VDD, placed with its
engine's other clamps and fed from their pass net, so that scan_out is held low while VDD_SW is isolated.
The pass net is taken from a clamp's B pin, because in one run the floorplan repair removed
``g_engine[3].u_iso.u_pass_inv`` together with the inverter behind it, two inversions in a row.

Scan enable
-----------

Timing repair in the floorplan had built a tree of 790 to 940 buffers and inverters on ``scan_en`` before
placement, grouped by netlist order. The stitch removes it and connects every SE pin to the port buffer,
so that the repair after global placement buffers the net by location (on the final run it added 468
buffers in 27 nets, most of them on ``scan_en``).

One run stopped in the stitch with ``1 loads of scan_en sit behind an odd number of inverters``. The
tree held a ``CKINVDCx16`` cell, which the walk did not take for an inverter, so one branch was left
behind it. The walk now takes CKINV cells too, and any load that the tree did invert is moved to one new
inverter (``scan_en_inv``). On the final run no load needed it::

    Scan enable: 939 tree cells removed, 13016 loads on net492, 0 of them through scan_en_inv

Hold
----

Shift paths are timed with ``scan_en`` free in the flow constraints. On the first netlist, with the SRAM
clocks still on leaf nets, 1,318 SI pins needed hold buffers after the tree (1,557 buffers), because
neighbours in a chain often sit under different leaf buffers. The chain order is fixed before the tree
exists, so it cannot follow the leaves.

Not checked
-----------

No shift simulation was run on the routed netlist here. The chain file gives its order and parity.
