Release 1.7: metal revision 1 of the 850 MHz grade
===================================================

Revision 1 is the first metal revision of the 850 MHz grade, chip 1's block. ID bits [7:4] now hold the
layout's metal revision, so ID reads 0x4341_0014 on revision 1 and 0x4341_0004 on every base-layer layout (both
grades and the compact derivative). Nothing else changes in function. It is made as a metal-only ECO on the
routed base database of the 850 MHz grade, whose netlist and routed DEF are release 1.3's, in the flow variant
``rev1``. The base layouts do not change.

The change
----------

The RTL and bench changes are patches in ``eco/``, which ``make eco-sources`` applies to a copy in
``build/eco/src``. ``rtl/``, ``model/`` and ``tb/`` stay as they are.

- ``eco/rev1_id_rtl.patch`` gives ``rtl/axi_regs.sv`` a ``METAL_REVISION`` of 1 in ID bits [7:4].
- ``eco/rev1_id_bench.patch`` makes the bench expect 0x4341_0014 at its three ID checks: the read after reset
  in every run, the random read beside an IRQ_EN write and the read during ``core_rst_n``.
- The model holds no ID value, so there is no model patch.

In the netlist, bit 4 of the local read data enters the read-data mux as the complement
``u_axi_regs._0297_`` (an AND4 into the B1 input of the OA22 ``u_axi_regs._0909_``, whose output feeds both
``rdata[4]`` and ``r_spare_data_q[4]``). ``u_axi_regs._0480_`` is low exactly on a local read of ID with no core
access waiting, and already serves bits 24, 25 and 30 of ID. The new bit 4 is the AND of the two, so the patch
(``eco/rev1_id_gates.v``) is one AO22 with its second pair left tied low:

===========  ==============  ==================  ======================================================
Gate         Cell            Spare (x, y in um)  Pins
===========  ==============  ==================  ======================================================
u_id_bit4    AO22x1          ``spare46_ao22_1``  A1 ``_0297_``, A2 ``_0480_``, B1 and B2 tied low,
                             (147.636, 119.340)  Y to ``eco_rev1_local_n4_new``, which takes over
                                                 ``_0909_/B1``
===========  ==============  ==================  ======================================================

``scripts/eco_gates.py`` maps it onto the free spare of its cell nearest the load, in the VDD domain. Four nets
change their pins, which is the bound on ``nets_rerouted``:

- ``eco_rev1_local_n4_new``, the new net from the AO22 to ``_0909_/B1``;
- ``u_axi_regs._0297_``, which loses ``_0909_/B1`` and gains the AO22's A1;
- ``u_axi_regs._0480_``, which gains the AO22's A2;
- ``spare46_low``, the cluster's tie net, which loses the AO22's A1 and A2.

We chose the tap points so that no reconnected net has wires or vias on V4 or above. The mux input that the
new gate could have taken over, ``_0298_`` (the OA22's output), climbs to M6 between its driver and its two
loads, so taking its loads would have moved its V4, M5 and M6 shapes. ``_0297_`` is a two-pin net on M1 to M3,
``_0480_`` lies on M1 to M3 and ``spare46_low`` on M1 to M4.

Keeping the wiring of reconnected nets
--------------------------------------

The route keeps the unchanged part of every net that it reconnects. For each net that loses a pin,
``scripts/eco_gates.py`` finds the paths of its DEF wiring that lead only to the removed pins: the paths on a
removed pin's shapes, then, outwards from them, each path left with one neighbour or none and on no kept pin.
The edits give each changed net that existed the rest as its wiring, written path by path in place of the
net's own (``flow/eco_metal.tcl``), and the router adds only the new branches, on M2 to M4. Release 1.2's ECO
had taken every wire off a net that lost a pin.

==================================================  ===========================  ==============================
Attempt                                             Kept paths after the route   Other nets moved
==================================================  ===========================  ==============================
kept wiring written before the incremental global   ``_0480_``: 4 of 13, the     none
route only                                          other two nets all
kept wiring written again after                     all, one M2 wire of          none
``global_route -end_incremental``                   ``_0480_`` split where the
                                                    new branch joins it
==================================================  ===========================  ==============================

The incremental global route took the wires off ``_0480_``, the net that only gained a pin, and the router
rebuilt 9 of its 13 paths (the tools notes give the message). With the kept wiring written back after that
step, ``make eco-wiring`` found every kept path in the routed DEF of the release run::

    spare46_low: 90 of 90 kept paths as they were and 0 split where a new branch joins, 2 of 2 dropped paths gone, 0 new paths
    u_axi_regs._0297_: 1 of 1 kept paths as they were and 0 split where a new branch joins, 6 of 6 dropped paths gone, 22 new paths
    u_axi_regs._0480_: 12 of 13 kept paths as they were and 1 split where a new branch joins, 0 of 0 dropped paths gone, 11 new paths
    # 0 faults in the kept wiring of 3 nets

The tie net lost the two VIA12 on A1 and A2 and kept its M2 wire over them, and ``_0297_`` kept the via on its
driver's pin. A split wire is taken as kept when wires of its layer on its line cover its whole length. The
check failed on a copy of the routed DEF with one kept wire of ``_0480_`` shortened by 5 nm, and the first
attempt failed it with 9 faults.

Sign-off of revision 1
----------------------

``signoff/cabac_enc_rev1.toml`` includes the locked ``signoff/cabac_enc_rev1.limits.toml`` (the 850 MHz
grade's limits, the die-area goal among them) and the common and bump files. Its design is the patched copy,
its netlist the synthesized patched RTL (equivalence is proved against it), and its [frozen] table starts from
the routed base DEF and keeps ports, pins, pin order, outline, placement, base layers and clock tree, with
V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 and V9 unchanged.

In the release run it gave::

    PASS  frozen       18 of 18 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  slack        54 of 54 items passed, 485 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS cabac_enc_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 18 frozen items (ports, pins, pin_order, outline, placement, base_layers, clock_tree and the eleven layers)
each read "0 changes". The goals of report.json:

===========================  ==========================
Goal                         Revision 1
===========================  ==========================
cells_added                  0 (at most 0)
cells_removed                0 (at most 0)
cells_resized                0 (at most 0)
cells_moved                  0 (at most 0)
nets_rerouted                4 (at most 4)
setup_slack_ns               0.054777 (at least 0.04)
hold_slack_ns                0.012104 (at least 0.01)
cell_power_mw                8.7395 (at most 9.39)
cell_area_um2                9342.5 (at most 9600)
die_area_um2                 24336 (24335 to 24337)
bench_engine_bins_per_cycle  1.62 (at least 1.5)
===========================  ==========================

Equivalence (the routed ECO netlist against the synthesized patched RTL, 50,909 cells), the RTL check, the
bench, gate-level simulation and the mutants on the patched copy, and every timing, layout and deck check
passed in all three modes. Setup (+54.8 ps at SS), hold (+12.1 ps at FF, +31.2 ps at SS), power, drop and
clock figures are the base layout's to the reported digit, because no worst path passes the change. The path
through the AO22 does not set the worst path of any read-data register: over all 64 bits of ``rdata`` and
``r_spare_data_q``, the worst setup at SS (416.9 ps) and hold at FF (25.7 ps) are unchanged, and into bit 4
setup moved by 0.1 ps (``make eco-path-timing``, both starting at ``response_tag``).

Own checks on revision 1
------------------------

Every own check ran on the revision's database, its patched copy and the synthesized patched RTL, and passed:

==========================================  =================================================================
Check                                       Revision 1
==========================================  =================================================================
QP latency (``make qp-latency``)            largest 8 cycles at the rate controller, bound 12, every run
Floorplan, placed and routed                die, utilization band and 720 spare and tie cells as the base's,
                                            57.1% routed
UPF, placed and routed                      pass, domains read from the layout
Unknowns after reset                        pass on the patched RTL and the synthesized netlist
Power-off simulation                        pass on the synthesized and on the routed netlist
Scan shift                                  16 chains, 12,247 flops
Power ratio                                 8.39% (0.92 mW idle, 11.01 mW workload at TT)
Clock report                                skew 39.9 ps slow, 20.1 ps fast; ``ctl_clk`` 13.1 ps before
                                            ``core_clk`` at SS
ECO timing view                             hold at FF +12.1 ps, 0 / 718 / 8,829 endpoints below 10 / 15 /
                                            20 ps
Clock-pin skew                              ``ctl_clk`` up to 74.5 ps later or 30.6 ps earlier
Power breakdown, hold kinds, clock trees    written; tree power 3.70 mW of 11.05 mW at TT
SLVT share                                  0.9% of 61,141 routed cells
Kept wiring (``make eco-wiring``)           every kept path of the 3 reconnected nets
Spare cells (``make eco-spares``)           2 used in VDD, 718 left
Masks (``make mask-changes``)               V1, M2, V2, M3, V3, M4
==========================================  =================================================================

Three own checks first failed on revision 1, because the power ratio, the power breakdown and the QP latency
check compiled ``tb/cabac_enc_tb.sv`` whatever design file they were given. The power windows then ran the
unpatched bench on the revision's netlist and stopped at its ID read::

    ERROR cycle 21 (24.696 ns): read of ID (0000): data 43410014, expected 43410004 (mask ffffffff)

They now take the bench files from the design file, and the QP latency check passes a run's other plusargs
(the copy's ``+cases=``) with the run, where it had read them as part of the run's name. On the base layouts
their design files name the same bench, so their figures did not move.

Change seen by the bench
------------------------

``make rev1-seen`` applies the RTL patch alone to a copy and runs sign-off's gate simulation of that copy's
bench, which is the unpatched one, on the revision's two netlists: the synthesized patched RTL and the routed
ECO netlist. Every run must fail, and only at its ID reads (``scripts/bench_misses.py``). In the release run::

    unpatched bench: FAIL  gatesim      0 of 24 items passed, 588 s
       156  read of ID beside an IRQ_EN write (0010): data 43410014, expected 43410004 (mask ffffffff)
        48  read of ID (0000): data 43410014, expected 43410004 (mask ffffffff)
         4  read of ID during core_rst_n (0000): data 43410014, expected 43410004 (mask ffffffff)
    MISSES PASS: 48 logs, 208 expected misses, 0 other faults
    REV1 SEEN PASS: the unpatched bench fails on both netlists at its ID reads alone

The lines are those of the routed netlist, and the synthesized netlist gave the same counts.

Each of the 48 logs of a netlist (12 runs from four starts) fails, and its ERROR lines are all ID reads: the
read after reset in every run, the read beside an IRQ_EN write and the read during ``core_rst_n``, each seeing
0x4341_0014 where the unpatched bench expects 0x4341_0004. The script failed on a log with one other ERROR line
added and on a folder of passing logs. At RTL level the same holds both ways: the patched RTL under the
unpatched bench and the unpatched RTL under the patched bench each failed in all 12 runs, with 52 ERROR lines in
all and every one an ID read, and the patched pair passed all 16 bench items.

Mask-change report
------------------

``make mask-changes`` compares revision 1's GDS with the base's flat, layer by layer by XOR
(``scripts/gds_masks.py``). Six masks change, all by a fraction of a square micron, and no base layer and no
layer from V4 up changes, which agrees with the [frozen] check:

======  ============  =============  ===========  =============
Mask    Base um2      Revision 1     Added um2    Removed um2
======  ============  =============  ===========  =============
V1      755.6241      755.6244       0.0010       0.0006
M2      3399.0499     3399.1125      0.0726       0.0100
V2      95.8629       95.8648        0.0026       0.0006
M3      2009.1359     2009.4693      0.3375       0.0041
V3      42.8937       42.8989        0.0052       0.0000
M4      1806.5794     1806.7252      0.1457       0.0000
======  ============  =============  ===========  =============

M1 is unchanged, because every new branch enters its pins through a VIA12 from M2. The report also compares
the placements of the SRAM macros, which the GDS does not draw (10 in each, none moved). The unit test
(``tests/test_gds_masks.py``, in CI) sees it fail on a GDS with one Gate shape moved, on one with an M5 shape
added and on one with a V4 shape removed.

Spare cells
-----------

``make eco-spares`` finds the spares of both databases as the flow does (inputs on a tie cell, outputs open):

=======  ====  ====  ====
Domain   Base  Used  Left
=======  ====  ====  ====
VDD      480   2     478
VDD_SW   240   0     240
=======  ====  ====  ====

The two used are the AO22 and the tie cell of cluster 46, which now holds the AO22's B pair and so no longer
feeds spares alone. Cluster 46 keeps its other 13 spares. The check fails when a used spare is outside the
domain asked for (it failed with ``--domain VDD_SW``).

Hand-off views
--------------

``make signoff`` writes revision 1's views into ``build/rev1/handoff`` and reads each back, as for the base.
Against the base's views:

=============================  ======================================================================
View                           Revision 1 against the base
=============================  ======================================================================
LEF abstract                   byte-identical (``make rev1-lef``), so the top-level trial stands for it
UPF                            byte-identical
GDS, netlists, SPEF            the new gate's connections and wires
SDC, every mode                ``ctl_clk``'s mean arrival at FF 151.05 to 151.06 ps, and the 110 port
                               delays that count from it
Timing models                  within 0.07 ps of release 1.6's 850 MHz models on every arc
=============================  ======================================================================

``make rev1-models`` compares the four models arc by arc with release 1.6's 850 MHz models (release 1.3's,
kept in ``tools/release_1_3``) and allows 0.5 ps on every arc; none moved by more. The arcs that moved at all
are ``ctl_clk``'s and those timed against it:

==========================================  =====================  =====================
Arcs                                        func, SS (count, max)  func, FF (count, max)
==========================================  =====================  =====================
``ctl_clk`` minimum period                  2, 0.07 ps             2, 0.04 ps
``ctl_clk`` minimum pulse width             1, 0.01 ps             1, 0.03 ps
``ctl_clk`` clock tree path                 1, 0.01 ps             0
``ctl_rst_n`` setup                         2, 0.04 ps             2, 0.02 ps
AXI inputs, setup and hold                  53, 0.01 ps            42, 0.01 ps
AXI and ``irq`` outputs, clock to output    41, 0.01 ps            35, 0.01 ps
scan ports                                  8, 0.01 ps             5, 0.01 ps
==========================================  =====================  =====================

The cause is the new wires. They couple to a ``ctl_clk`` leaf and to the nets beside them, which moves the
tree's arrival by about 0.01 ps and the worst ``ctl_clk`` register path by 0.07 ps. func_sw_off moves alike.
No arc of ``core_clk`` moved, and the ECO's own path into the read data reaches no port.

Base layouts
------------

The three base layouts are rebuilt from the same sources and held to release 1.6's files by ``make
base-unchanged``: the routed netlist, DEF and GDS of each must have the sha256 in ``runs/release_1_6.sha256``,
which ``make release-sha256`` wrote from a build that matched release 1.6's recorded sha256. It failed on a copy
of that file with one digit changed. In the release run all nine files matched::

    build/layout/results/asap7/cabac_enc/base/6_final.v: OK
    build/layout/results/asap7/cabac_enc/base/6_final.def: OK
    build/layout/results/asap7/cabac_enc/base/6_final.gds: OK
    build/1ghz/layout/results/asap7/cabac_enc/base/6_final.v: OK
    ...
    build/compact/layout/results/asap7/cabac_enc/base/6_final.gds: OK

So the 850 MHz grade's netlist and routed DEF are still release 1.3's, and those of the 1.0 GHz grade and the
compact derivative release 1.4's and 1.5's. The three grades' timing models again equal their references arc for
arc (``make handoff-compare``, 0 arcs moved in each of the 12 models).

Also in this release
--------------------

The Row rate control section of the interface (Algorithm) said that V is not saturated, and the model asserted
V < 2^26, while ``rtl/rate_ctrl.sv`` holds V at 2^26 - 1 (``LEVEL_LIMIT``). The RTL is unchanged. The interface
now gives ``V = Clip3(0, 2^26 - 1, V + b + X - T)`` and what follows at the limit, and the model saturates the same
way (two new model tests; the bench cases written from the model are unchanged). ``make rc-level-unit`` runs the
register file, the core side of the register path and the rate controller, drives all four streams to the limit
and past it, and compares RC_STATUS, the IRQ register, ``irq`` and every QP with the model::

    NOTE plan: 98 steps, 42 QPs, 8 row ends with V at the limit, 31 with overflow
    RC LEVEL PASS

It failed on an RTL copy whose V wraps (129 errors), on one that does not count the limit as an overflow (16), on
one whose QP takes the wrapped sum (1), and on a missing or cut plan. CI runs it.

The lock now holds ``signoff/cabac_enc_1ghz.limits.toml`` and ``signoff/cabac_enc_rev1.limits.toml``, copied
unchanged in the first commit of the release. The 1.0 GHz configuration includes its own, which closes the open
item on its lock check.

Release run
-----------

``make signoff`` ran once, as one command, in a clean checkout of commit ``87d1ca7`` with ``build/`` linked to
an empty folder. It laid out both grades and the derivative, ran each one's sign-off, own checks and hand-off
views side by side, compared their timing models, ran both top-level trials with their faults test and the
library check, then made revision 1 on the 850 MHz base layout and ran its sign-off, its own checks and views,
and last held the base layouts to release 1.6's files. It ended with exit 0 after 119 minutes::

    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: revision 1 ended with exit status 0 (log build/rev1/signoff.log)

- Every own check and every hand-off read-back passed on each of the four layouts. The 1.0 GHz grade now
  includes its own locked limits, and its lock check passed all three items, the included limits among them.
- Both top-level trials ran on the abstracts just written and stayed open only on the listed OpenROAD markers
  (3 and 4, the ``tool:`` rows of ``signoff/pending``, tried again here with the same result), and both faults
  tests failed on each faulty input. The library check passed (166 common cells equal, 221 cells).
- The run recorded its figures. ``runs/signoff.csv`` gained the 20 rows of ``cabac_enc_rev1``, and the rows of
  the three base layouts came out unchanged, so their figures are release 1.5's and 1.6's.
- Revision 1's own figures equal the 850 MHz base's to the reported digit (README, targets table), apart from
  its 50,909 synthesized cells, which count the patched RTL.

Revision 1's GDS does not rebuild byte for byte at ``87d1ca7``. ``make eco-layout`` wrote it with the merge's
date records, where the base layouts' GDS have them set to zero, and the trial build and the release run differ
in those 186 records alone (``scripts/gds_dates.py compare``). Commit ``2683f77`` sets them to zero after the ECO's
merge as well. With it, the trial database's GDS has the same sha256 as the release run's with its dates set to
zero (``a9f6b9d75310dbfd...``), and sign-off's drc and lvs passed on it (``--only drc,lvs``: 3 of 3 and 7 of 7
items).

Not run, and open
-----------------

- The gate list binds its inputs to the base layout's net names (``ECO_BIND`` in ``eco.mk``). The names are
  those of release 1.3's netlist, which every base build reproduces, and equivalence proves the result, but a
  revision of another base layout must find its nets again.
- The mask-change report cannot see inside the SRAM macros, which the GDS does not draw. It compares their
  placements, and the [frozen] check holds their cells and places.
- The kept-wiring check compares the DEF's paths, so it would also flag a kept path that the router only
  rewrote in another form. It takes a split wire as kept when wires of its layer on its line cover it.
- Revision 1's GDS from the release run carries its merge dates (see Release run), which a later commit sets
  to zero; the release run itself did not see that commit.
- The revision changes nothing in the 1.0 GHz grade or the compact derivative, which keep revision 0.
