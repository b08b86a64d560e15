First placement of the synthesized netlist
===========================================

The synthesized netlist (55,034 cells, 13,228 registers) went from floorplan to detailed placement with
``make place`` in under two minutes on eight threads, with the flow constraints of ``constraints/``.

Floorplan
---------

::

    Outline: cells 8974.8 um2, macros 3464.4 um2, core 181.116 x 129.600 um (480 rows), utilization 53.0%
    Outline: core 2.160 2.160 183.276 131.760, die 0 0 185.436 134.190, north margin 2.43 um
    Scan swap: 13228 flops replaced by scan flops, 0 DFFHQN or DFFLQN left
    Power region: 2.160 1.460 183.276 50.650 um, 177 rows plus 0.7 um at each end, 22103 instances (4 macros)
    Pins: 317 west and 148 east from y 51.65 to 133.19 um, 147 north from x 144.65 to 184.44 um
    Bumps: 12 at a 50.0 um pitch, 4 VDD, 2 VDD_SW, 6 VSS
    Grid: 34 VSS straps joined across the boundary on M5
    Grid: 23 VSS straps joined across the boundary on M9

The outline is sized from the netlist with every flop counted at its scan twin's area. The region's
north edge lies 48.5 um up the 129.6 um core (38.0% of the core height for the whole region with its two
0.7 um ends). Global placement filled the core outside the region to 50.4% and the region to 50.9%.
``scripts/check_floorplan.py`` passed all 98 of its checks on the placed DEF.

Results
-------

The figures are those of the last run, with each flop's SI on its own QN (``layout_scan_inputs``).

===========================  ====================  =========================================
Figure                       Value                 Where
===========================  ====================  =========================================
setup, slow corner           -0.9 ps (TNS -0.9)    ``build/layout/placed_timing_slow.rpt``
hold, fast corner            -12.1 ps (TNS -2773)  ``build/layout/placed_timing_fast.rpt``
utilization                  54.3%                 cells, taps and macros over the core
SLVT                         4.2% of 56,388        placed cells without taps
trial global route           no overflow           16.2% of the resources used
static drop at 1x            1.39% worst (VSS)     ``build/layout/ir_estimate.rpt``
===========================  ====================  =========================================

Clocks are ideal, so the hold misses are left to the repair after the tree. The worst are at SRAM data
inputs, whose views ask 50 ps of hold. The setup miss runs from ``u_binarizer.ctx_index[0]`` to
``u_ctx_store.select_older`` in engine 3, the context forwarding that the specification lists among its timing risks. The flow
runs no setup repair before the tree.

All 24,070 instances in the region were on VDD_SW after detailed placement, with none moved by
``region_supply.tcl``: the cells that repair added there had joined the region's group already.

Floorplan check
---------------

``scripts/check_floorplan.py`` was seen to fail on a copy of the placed DEF in which the macro of ctx0 was
moved 10 um west and 10 um south::

    FAIL ctx0 is not flush with the north core edge
    FAIL channel west of ctx0 is 12.65 um, under 15.0
    FAIL ctx0 has no 1.08 um keep-out
    FAIL ctx1 does not stand back to back with its pair
    FAIL 1057 cells in macro keep-outs, such as ['PHY_EDGE_ROW_351_2_Right_1121 in the keep-out of ctx0', ...]
    90 passed, 8 failed

It also failed on a copy with ``se_data[0]`` moved onto the region's part of the west edge (``1 pins off
their edge``), and it stops with an error when the DEF or a LEF cannot be read.

Early sign-off
--------------

``signoff run signoff/cabac_enc.toml --early build/layout/cabac_enc_placed.def``, with the design taken
from the RTL's file list, passed all that an early run judges, on the DEF with SI on D (6.6 minutes) and
again on the final one (5.2 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 21 s
            note: only taps were judged, by the rows and by the 56388 of 56388 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 308 s
    PASS  constrained  26 of 26 items passed, 309 s
    PASS  sdc          30 of 30 items passed, 311 s
    figures: timed_endpoints=84612 exceptions=7 excepted_endpoints=0
    SIGNOFF PARTIAL cabac_enc (not signed off): 5 passed; not run: design, bench, ...

Not done
--------

- The scan chains are not stitched, and no clock tree, routing or extraction has run.
- The trial global route used the flow's estimate of the layer adjustment and was not followed by
  detailed routing, so no DRC count exists.
