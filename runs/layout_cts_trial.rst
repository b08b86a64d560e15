Trial clock tree on the placed floorplan
========================================

The flow's stock clock tree step was run once on the placed design, to see whether the region, the grid
and the macro channels hold up when the tree and the hold repair add cells. The scan chains were not
stitched, and the flow's post-tree handling of port budgets was not yet set up, so the run is no result
of the clock tree itself.

What it showed
--------------

- The tree has 1,235 buffers on ``core_clk`` (12,685 sinks, eight levels) and 80 on ``ctl_clk``. With
  wires estimated from placement, the insertion delay at the slow corner reaches 337 ps.
- Every cell that the tree and the repair put into the region joined the VDD_SW group and its supply:
  ``region_supply.tcl`` found 26,096 instances there, all already on VDD_SW, and
  ``scripts/check_floorplan.py`` found no cell in the wrong domain. Its utilization band, set for the
  placed design, fails at 59.4%.
- Hold repair found 13,837 endpoints short of hold and added about 10,000 buffers, 10% of the cell
  area. They form chains in front of 1,132 ``SE`` pins and 737 ``D`` pins. Making room for them moved
  other cells, and the worst setup slack fell from +22.1 ps to -17.5 ps until setup repair restored it.
  The ports are timed against the ideal clock while the registers see the tree's insertion delay, so
  ``scan_en``, whose minimum input delay is 0, misses hold by about the insertion delay at every scan flop.

Change
------

HOLD_SLACK_MARGIN went from 20 ps to 5 ps, since the constraints already carry the 8 ps of hold
uncertainty. Placement is unchanged by it (the placed database hashes alike).

=====================  ==============  =============  ===========  ===================
HOLD_SLACK_MARGIN      Hold endpoints  Hold buffers   Utilization  Setup, worst
=====================  ==============  =============  ===========  ===================
20 ps                  27,907          10,866         59.6%        +6.7 ps
5 ps                   13,837          9,795          59.2%        +3.5 ps
=====================  ==============  =============  ===========  ===================

Open
----

The clock tree step needs the post-tree port budgets (the SDC sourced again once the tree is built, and
the repair after it), the chains stitched before it, and a skew bound. None of that was tried here.
