Release 1.1: spare cells, hold margin and hand-off models
==========================================================

Every figure here comes from one command, ``make signoff``, run in a clean checkout of commit
``60c8f28`` with ``build/`` linked to an empty folder. It built the layout, ran the sign-off
command, the project's own checks and ``make handoff`` on that one routed database, and exited 0
after 35 minutes. The RTL, outline, pins, bumps and limits are those of release 1.0
(commit ``65d837e``).

Sign-off
--------

::

    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All three modes (func, func_sw_off, shift) were judged, with the die-area goal of the frozen
outline. The run recorded its figures in ``runs/signoff.csv``, so its record check had nothing to
compare. A sign-off run without ``--record`` of the same layout, built in a working tree, failed
only that check, as it should: the spare cells and the repair margins moved the cell area from the recorded 9,395 um2 to
10,008 um2, over the 2% that the record allows.

Spare cells
-----------

``flow/spare_cells.tcl`` places 48 clusters after global placement, on a grid of about 22 um in
each domain: 8 by 2 in the VDD_SW band and 8 by 4 in VDD. A grid point on a macro moves to the
nearest side of its keep-out. Each cluster is 15 cells in two rows (see the specification, Spare
cells), tied low by its own TIELOx1, with open outputs and dont_touch. Clusters in VDD_SW join the
region's group and take VDD_SW. Every supply step finds the spares again by structure and stops the
flow if their count or marks changed.

The floorplan check and the UPF layout check on the placed and the routed layout::

    check_floorplan: 48 spare clusters (16 in VDD_SW, 32 in VDD), 720 spare and tie cells of 57691, 81.2 um2 (0.36% of the core), farthest cell 22.7 um from a cluster
    check_upf_layout: ... spares 448 on VDD, 224 on VDD_SW
    UPF LAYOUT PASS

Both checks were seen to fail. The floorplan check failed on the first placement with spares,
where each cluster had been put at the end of the first row segment at its height (rows are cut at
the macros), so that seven clusters of a band stood together at the west edge::

    FAIL scan_out_buf_4 lies 60.7 um from the nearest spare cluster of its domain, over 24.0 um

On the release 1.0 placement it fails with ``0 spare clusters in VDD_SW, 16 needed``. The UPF check
failed on a copy of the placed DEF with one input of a VDD_SW spare moved to a VDD cluster's tie::

    spare spare00_inv_1 on VDD_SW is tied by spare16_tielo_1 on VDD
    UPF LAYOUT FAIL: 1 faults

The flow's own spare check stopped the first run, whose tie cells had missed their dont_touch
(``spares: spare00_tielo_1 (dont_touch 0), ...``). A dont_touch spare whose supply pin the region
step moves to VDD_SW stopped detailed placement (ODB-0370); its mark is now lifted for that move.
The flop's clock pin is tied like its data pins, so the tree builder never reaches it, and the tree
ran with every spare under dont_touch.

Hold margin
-----------

The flow repairs hold with 15 ps on top of the constraints' 8 ps uncertainty (release 1.0: 5 ps)
and setup with 45 ps (release 1.0: 0). The ECO round keeps 12 ps. The ``ctl_clk`` balance now takes
its buffers off on the global routes, ahead of the hold repair. Done on the routed trees after the
repair, as in 1.0, it took ``ctl_clk`` 48 ps earlier in a first try and left paths from ``ctl_clk``
to ``core_clk`` at +5.4 ps of hold at FF with a 12 ps margin. With the 15 ps margin and the balance
at global route, the routed step still took off one buffer (``ctl_clk`` 283.3 ps before and 259.0 ps
after, ``core_clk`` 257.0 ps at SS).

Hold endpoints by slack in the ECO timing view (the same figures as sign-off):

===========  ======  ================================  ================================
Mode         Corner  Release 1.0 worst, < 10/15/20 ps  Release 1.1 worst, < 10/15/20 ps
===========  ======  ================================  ================================
func         FF      5.2 ps: 1,544 / 5,294 / 12,184    12.2 ps: 0 / 296 / 6,743
func_sw_off  FF      5.2 ps: 1,535 / 5,209 / 11,956    12.2 ps: 0 / 291 / 6,638
shift        FF      5.2 ps: 1,544 / 5,294 / 12,184    12.2 ps: 0 / 296 / 6,743
every mode   SS      16.4 ps: 0 / 0 / 4                28.6 ps: 0 / 0 / 0
===========  ======  ================================  ================================

Setup stayed at +73.5 ps at SS in func and func_sw_off, over the +40 ps that release 1.1 keeps. The
routed netlist has 12,262 hold buffers against 6,421 in release 1.0, and 1,623 setup rebuffers
against 885. With the larger tree (1,293 clock buffers against 1,136) that is about 6,500 cells
more, and SLVT went from 1.1% to 3.3% of the cells.

Hand-off models
---------------

The read-back of release 1.0 compared the flat required time before the input driver's delay with
the model's behind a driver cell, and took a later setup requirement for pessimism. Corrected, it
showed the 1.0 models at most 1.0 ps optimistic (hold of ``cx_data[18]`` at FF), from the pin
capacitance that lumps the port net. The models now carry each input's near capacitance of its
port net as the lower end of the pin's capacitance range, and the read-back holds every figure to
0.5 ps optimistic and 25 ps pessimistic. On the 1.0 models the new bounds fail::

    Worst optimistic 1.01 ps (hold of cx_data[18]), worst pessimistic 8.19 ps (hold of s_axi_arvalid), 8 figures over the tolerance
    FAIL .../lib/cabac_enc_func_fast.lib
      hold of cx_data[18]: 1.01 ps optimistic

In this run:

===========  ======  ====================================  ===================================
Mode         Corner  Worst optimistic                      Worst pessimistic
===========  ======  ====================================  ===================================
func         SS      0.23 ps (late at ``qp_data[8]``)      16.06 ps (hold of ``s_axi_arvalid``)
func         FF      0.00 ps                               8.91 ps (hold of ``s_axi_arvalid``)
func_sw_off  SS      0.23 ps (late at ``qp_data[8]``)      16.06 ps (hold of ``s_axi_arvalid``)
func_sw_off  FF      0.00 ps                               8.91 ps (hold of ``s_axi_arvalid``)
===========  ======  ====================================  ===================================

Clock pins
----------

The ECO timing view now reports the paths between the clocks each way. From them the ``ctl_clk``
pin may switch up to 37.0 ps later than ``core_clk`` and up to 17.5 ps earlier, both limited by
hold at FF in func (`Clock pins` of the integration notes).

Before and after
----------------

Release 1.0 is its closing run at ``65d837e``; its model figures are those of the corrected
read-back on its database.

===================================================  =================================  =================================
Figure                                               Release 1.0                        Release 1.1
===================================================  =================================  =================================
Cells, synthesized                                   50,882                             50,882
Cells, routed netlist                                60,661                             67,180 and 720 spare cells
SLVT share of the routed netlist                     1.1%                               3.3%
Cell area (sign-off)                                 9,395 um2                          10,008 um2, 81 um2 of it spare
Utilization, routed                                  57.3%                              60.1%
Setup at SS, func / func_sw_off                      +57.7 / +57.7 ps                   +73.5 / +73.5 ps
Setup at SS, shift                                   +6.47 ns                           +6.54 ns
Hold at FF, every mode                               +5.2 ps                            +12.2 ps
Hold at SS, every mode                               +16.4 ps                           +28.6 ps
Hold endpoints at FF in func, below 10 / 15 / 20 ps  1,544 / 5,294 / 12,184             0 / 296 / 6,743
Drop VDD / VDD_SW / VSS                              0.73 / 0.80 / 1.12%                0.73 / 0.86 / 0.93%
Power at the workload                                24.76 mW                           25.11 mW
Idle-to-full ratio                                   14.07%                             14.53%
Liberty, worst optimistic                            1.01 ps (hold, ``cx_data[18]``)    0.23 ps (late, ``qp_data[8]``)
Liberty, worst pessimistic                           14.6 ps (hold, ``s_axi_arvalid``)  16.1 ps (hold, ``s_axi_arvalid``)
Clock pins, ctl_clk later / earlier                  36.2 / 14.5 ps                     37.0 / 17.5 ps
===================================================  =================================  =================================

The idle-to-full ratio rose by half a point, to 1.78 mW idle against 12.25 mW under the workload,
and stays under the specification's 15%. Idle clock power rose from 0.59 to 0.65 mW and idle
combinational power from 0.66 to 0.71 mW; we did not split the rise further by cause.

Not run or not checked
----------------------

- The spare cells have not yet served a change in this release; release 1.2 uses 15 of them.
- The Liberty models rely on the chip's timer to take the lower pin capacitance on early paths;
  only OpenSTA was tried.
- The limits on the clock-pin skew hold for the block alone; a chip's own skew is not known here.
