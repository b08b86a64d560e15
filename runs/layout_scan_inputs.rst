Scan inputs before the stitch
=============================

Every flop becomes its scan twin after the floorplan, with SE on ``scan_en``. The chains are stitched after
global placement, so until then SI needs some connection. Three were placed on the synthesized netlist
with the flow constraints, which leave ``scan_en`` free.

Runs
----

SI on the flop's own D net keeps the netlist equivalent whatever ``scan_en`` does, but SI is then timed
like D with a slightly longer setup time. The only setup miss was on such a pin, and repair had upsized
the D nets' drivers for the extra load::

    g_engine[3].u_engine.u_backend.u_ctx_store.select_older$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_SL) -0.38 (VIOLATED)
    g_engine[3].u_engine.u_backend.u_ctx_store.select_older$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)   0.03 (MET)

SI tied low, with one tie cell for each unit (ten in all, those of engines 2 and 3 named into their
region), cost far more. Repair found the tie nets too large and split them down to a tie cell for every
pin, 13,218 more cells.

SI on the flop's own QN, a chain of one, adds one nearby load to each QN net and a short path from QN to
SI, which meets hold by the flop's clock-to-output (by 10.8 ps at least, at the fast corner). This is what
the swap now does.

==========================  =========  =========  ===========  ============  =======
SI                          WNS ps     TNS ps     Hold WNS ps  Utilization   SLVT
==========================  =========  =========  ===========  ============  =======
own D net                   -0.4       -0.4       -15.6        54.3%         8.1%
tied low, one tie a unit    -29.4      -49.2      -15.6        56.7%         --
own QN                      -0.9       -0.9       -12.1        54.3%         4.2%
==========================  =========  =========  ===========  ============  =======

Setup is at the slow corner and hold at the fast corner, with ideal clocks. The remaining setup miss with
SI on QN is a real path, from ``u_binarizer.ctx_index[0]`` to ``u_ctx_store.select_older`` in engine 3,
which the flow does not repair before the clock tree. The SLVT share of the tied run was not counted.

With ``scan_en`` at 0, as every sign-off mode but shift holds it, all three are equivalent to the
synthesized netlist. The stitch replaces the connection, so none of them reaches the clock tree.
