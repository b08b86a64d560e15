Scan chains reordered after the clock tree
==========================================

The chains are stitched after global placement, before any tree exists, so neighbours in a chain often
sit under different leaf buffers or clock gates. The skew between two leaves then has to be bought back
with hold buffers on the shift path. In release 1.1 the repair after the tree put 6,069 of its 10,527
hold buffers on scan links.

``flow/scan_reorder.tcl`` reorders every chain once the tree is built. It traces each chain from its
``scan_in`` buffer through the SI pins to its last cell, groups the flops by the net on their CLK pin,
visits the leaves along a short path and the flops of each leaf by position, and stitches SI to the QN of
the new predecessor. The first and last flop of every chain keep their place, so the links to the ports,
the clamps of the switched chains and the buffers that repair put on those long wires are not touched.
Each chain keeps its flops, its ports and its domain, and no cell moves. A buffer that drove only an SI
pin that moved is removed. The chains are then traced again and must match the planned order, and
``scan_order.csv`` and ``scan_chains.csv`` are written from that trace. Length and inversion parity do
not change.

Trial
-----

We ran the flow's clock tree stage twice on copies of release 1.1's placed database (``3_place.odb`` of
``make signoff`` at ``c6bc3a2``, base configuration), on four threads with the flow's tree arguments.
The first run used the hook after the tree as it is. The second sourced the reorder after the
constraints are read again, just before the repair. ``scripts/scan_links.tcl`` reported the SI pins in
both runs before the reorder, after it, and after the repair. Hold is at the fast corner with placement
parasitics and the flow constraints, which carry the 8 ps uncertainty. The repair margin is 15 ps on
top of that.

The first run repeats release 1.1's stage: the same 10,527 hold buffers. The reorder's own summary::

    Scan reorder: 16 chains, 12231 links between flops, 5787 in one leaf before and 10996 after;
    driver-to-SI distance 23237 to 28009 um, HPWL of the SI nets 59871 to 64119 um, 8 buffers removed

========================================  ===================  ===================
Clock tree stage                          Placed order         Reordered
========================================  ===================  ===================
Links between flops within one leaf       5,787 of 12,231      10,996 of 12,231
SI hold before repair, worst              -41.9 ps             -41.9 ps
SI pins below 15 ps before repair         5,540 of 12,247      1,208 of 12,247
SI pins below 0 ps before repair          311                  78
Driver-to-SI distance, every link         23,237 um            28,009 um
HPWL of the nets on SI pins               59,871 um            64,119 um
Hold buffers inserted by repair           10,527               6,047
Hold buffers on scan links after repair   6,069 (5,546 pins)   1,350 (1,199 pins)
Setup repair, buffers in and out          2,005 and 1,773      457 and 509
Worst setup and hold slack after repair   +65.4 and +15.0 ps   +69.6 and +15.0 ps
Utilization after repair                  59.4%                57.9%
========================================  ===================  ===================

Hold buffers on scan links drop from 6,069 to 1,350. The links left between leaves (1,235) still carry
that many. The scan wire grows by about a fifth (4.8 mm of driver-to-SI distance, 4.2 mm of HPWL, since
the QN nets also carry their functional loads). The placed order snakes through its strip whatever the
leaf, and visiting every leaf once costs more wire. Short reversals with a 20 um
penalty for a change of leaf take the growth from 6.0 mm to 4.8 mm. In a third run without them the
repair inserted 5,996 hold buffers (1,317 on scan links), so they cost about 50 buffers. The
hold buffers away from the scan links rose from 4,458 to 4,697, after a setup repair that took a
different course.

The shift simulation (``scripts/scan_shift_sim.py``) passed on the reordered and repaired database, with
the tables that the reorder wrote::

    SCAN SHIFT PASS (build/scan_reorder/reorder/results/asap7/cabac_enc/base/4_cts.odb, 16 chains, 12247 flops, ...)

The reorder stopped, as it must, on a chain table with one chain's length off by one, and on a database
in which one SI pin had been moved to another flop's QN net.

Taking it into the flow
-----------------------

When this trial ran, the flow did not source the script. Commit ``3405449`` took it in with these two lines,
and release 1.3 was built with them:

- ``flow/post_cts.tcl``, after ``estimate_parasitics -placement`` at the end of the port budgets and
  before the repair: ``source $::env(FLOW_DIR)/scan_reorder.tcl``
- ``flow/stages.mk``: ``$(FLOW_DIR)/scan_reorder.tcl`` among the prerequisites of
  ``$(RESULTS_DIR)/4_1_cts.odb``

Not checked
-----------

- Nothing was routed. Hold after routing and at sign-off, the shift-mode setup and the routed scan wire
  were not measured.
- The trial ran on release 1.1's placed database, not on a placement of release 1.3's netlist.
- Equivalence with the RTL was not run on the reordered netlist. Only SI pins changed, which equivalence
  holds at a constant scan enable.
- The leaves are ordered by position only. Visiting leaves of one parent buffer in turn could save more
  of the 1,350 buffers left between leaves. This was not tried.
