Release 1.3: power and area recovery
====================================

Release 1.3 is a new base-layer release. It carries release 1.2's RC_ROWS clamp in the RTL, keeps the
outline, pins and bumps, and recovers the standard-cell power and area that releases 1.0 to 1.2 spent
on hold buffers, clock buffers and idle activity. Every figure of the release column comes from one
command, ``make signoff``, run in a clean checkout of commit ``7e8af3b`` with ``build/`` linked to an
empty folder. It built the layout, ran the sign-off command, every own check, the power breakdown,
the hold-buffer and clock-tree reports and ``make handoff`` on that one routed database, and compared
the timing models with release 1.2's. The measurements that decided the changes are in the run
record Power, hold buffers and clock trees of release 1.1.

Sign-off
--------

::

    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All three modes (func, func_sw_off, shift) were judged. The configuration now holds two goals of its
own beside the frozen outline's die area: ``cell_power_mw``, which is ``power_mw - macro_power_mw``,
at most 9.39 mW (8.74 mW), and ``cell_area_um2`` at most 9,600 um2 (9,342.5 um2). The run recorded its
figures in ``runs/signoff.csv``. The own checks passed on the same layout (``QP LATENCY``,
``UPF LAYOUT`` placed and routed, ``SCAN SHIFT``, ``RESET XCHECK``, ``CLOCK REPORT``, ``UPF READ``,
``POWER OFF`` on the synthesized and the routed netlist, ``POWER RATIO``, the floorplan check), and
so did every hand-off read-back.

Power
-----

``make power-ratio`` at TT on the routed netlist, with the locked workload and idle runs::

    window         from ns        to ns     seq mW    comb mW   clock mW   cells mW  macros mW
    workload      7903.308    37406.796     5.4265     1.8882     3.6961    11.0110     0.0380
    idle         12904.248    15844.248     0.2624     0.1773     0.4840     0.9236     0.0000

    Idle-to-full ratio: 8.39% (limit 15%)

    Release 1.3 targets:
      idle-to-full ratio                 8.39 %  at most  12.00 %  met
      workload standard-cell power      11.01 mW at most  11.64 mW met
      idle standard-cell power           0.92 mW at most   1.40 mW met

Release 1.2 is release 1.1 with 14 spare gates rewired and no cell added, and its power ratio is 1.1's
14.53%, so one column serves both below. Its figures were measured on release 1.2's database.

By unit (``make power-breakdown``), mW:

=============================  ===============  ===============  ================  ================
Unit                           Idle 1.1 / 1.2   Idle 1.3         Workload 1.1/1.2  Workload 1.3
=============================  ===============  ===============  ================  ================
Engine 0                       0.193            0.058            2.609             2.324
Engine 1                       0.192            0.057            2.671             2.489
Engine 2                       0.206            0.069            2.949             2.690
Engine 3                       0.209            0.073            3.025             2.829
Rate controller                0.102            0.034            0.107             0.036
Init table                     0.004            0.003            0.005             0.003
AXI and control                0.319            0.161            0.318             0.161
Power control and clamps       0.004            0.005            0.012             0.011
Clock trees above root gates   0.551            0.464            0.551             0.464
Scan port buffers              0.000            0.000            0.003             0.004
Spare cells                    0.001            0.001            0.001             0.001
Total                          1.781            0.924            12.250            11.011
=============================  ===============  ===============  ================  ================

By cell class, mW:

==================  ===========  ===========  ===============  ===============
Class               Idle 1.1     Idle 1.3     Workload 1.1     Workload 1.3
==================  ===========  ===========  ===============  ===============
Clock buffers       0.613        0.466        4.003            3.175
Clock gates         0.038        0.018        0.530            0.521
Flops               0.417        0.262        5.493            5.426
Hold buffers        0.511        0.005        0.382            0.094
Setup/DRV buffers   0.020        0.007        0.261            0.280
Port buffers        0.121        0.116        0.037            0.038
Other logic         0.060        0.049        1.544            1.476
Leakage (in all)    0.141        0.098        0.128            0.088
==================  ===========  ===========  ===============  ===============

Sign-off's own power figure under the workload fell from 25.11 to 23.97 mW, and its standard-cell part
from 9.88 to 8.74 mW (11.5%). In the idle window 682 nets toggle (1.1: 1,984). Their cost is 0.83 mW,
of which 0.70 mW is on the clock nets above the root gates, which the specification allows, and the
write clocks of the record FIFOs' SRAMs. The se_data and cx_data pins still toggle with the bench's
random data, but the AND with valid stops it behind the input buffers (0.12 mW in the port buffers and
0.05 mW in the AND gates). The request registers of the core access no longer clock in idle (AXI and
control: 0.319 to 0.161 mW).

Hold buffers by kind
--------------------

``make hold-kinds`` on both databases. "Without" is the estimated worst hold slack with the hold
buffers taken out, over every mode and corner (see the baseline record for the method and its
accuracy).

=====================  ===============  ===============  ======================  ======================
Kind                   Buffers 1.1      Buffers 1.3      Worst without, 1.1      Worst without, 1.3
=====================  ===============  ===============  ======================  ======================
scan shift (QN to SI)  6,104            1,514            -16.8 ps SS             -15.8 ps FF
flop to flop           776              845              -2.0 ps FF              -5.2 ps FF
into SRAM pins         2,954            1,078            -55.8 ps SS             -55.3 ps SS
between the clocks     941              821              -9.6 ps FF              -11.9 ps FF
input to register      1,485            1,194            -45.9 ps SS             -40.4 ps SS
register to output     1                2                +36.0 ps FF             +36.3 ps FF
not timed (SE pins)    1                1                --                      --
total                  12,262           5,455
=====================  ===============  ===============  ======================  ======================

Release 1.0 had 6,421. The 1.3 hold cells are 3,185 HB1xp67, 726 HB2xp67, 771 HB3xp67 and 773 HB4xp67,
where release 1.1 used 8,422 BUFx2 and 3,840 BUFx4. The scan links, SRAM inputs and input ports need
fewer cells because a delay cell gives up to twice a buffer's delay in the same area, and the scan links
because chains are reordered by leaf after the tree (run record Scan reorder after the clock tree).
The 821 cells between the clocks also hold the reserve of the clock-pin skew given to integration.

Clock trees
-----------

``make clock-tree-stats`` and ``make clock-report``:

===================================  =================================  =================================
Figure                               Release 1.1 / 1.2                  Release 1.3
===================================  =================================  =================================
Clock gates                          769 ICGx1                          423 ICGx5, 7 ICGx1 (RTL)
Flops behind a gate                  11,952 of 12,247 (97.6%)           11,952 of 12,247 (97.6%)
Flops per gate, median (range)       14 (9 to 249)                      24 (16 to 249)
Gates that drive tree cells only     769                                302
Clock buffers above / below gates    118 / 1,199                        85 / 694
Leaf nets, flops each (mean, max)    970, 12.6, 18                      621, 19.7, 32
core_clk skew of the flops SS / FF   30.2 / 22.2 ps                     39.9 / 20.1 ps
core_clk mean insertion SS / FF      266.4 / 157.5 ps                   276.4 / 162.4 ps
ctl_clk skew SS / FF                 4.0 / 3.8 ps                       4.0 / 4.4 ps
ctl_clk mean against core_clk SS     1.6 ps earlier                     13.1 ps earlier
Tree power, workload (TT)            4,532 uW                           3,696 uW
of it gates / above / below          530 / 551 / 3,451 uW               521 / 464 / 2,711 uW
Sign-off clock skew                  35.0 ps                            38.8 ps
Sign-off clock slew at TT            23.1 ps                            31.3 ps
===================================  =================================  =================================

The skew at SS grew from 30 to 40 ps. The leaves are now the gates' own nets, up to 32 registers at a
45 ps slew aim, and the tree builder keeps back 45 ps of its 40 ps bound for legalizing and routing. A
trial with a 30 ps bound (``-max_skew 30`` on commit ``130ba1d``) doubled the clock buffers (1,337),
raised the workload power by 0.67 mW and the hold buffers by 445, so the bound stayed at 40 ps. Of the
430 gates 302 still drive only tree cells, mostly one buffer for 27 registers on average, because that
many are more than an ICGx5 drives at 45 ps. Two trials after the release run, each on a layout of its
own from commit ``e93f119``, took most of those buffers away:

=================================  =======  =======  =====  ======  =====  =====  ======  =====  =====
Trial                              Hold     Clock    Gates  Area    Work   Idle   Ratio   Setup  Hold
                                   buffers  buffers         um2     mW     mW             ps     ps
=================================  =======  =======  =====  ======  =====  =====  ======  =====  =====
Release settings                   5,455    755      430    9,448   11.01  0.924  8.39%   54.8   12.1
At most 24 registers a gate        5,195    491      533    9,386   10.77  0.908  8.43%   58.9   13.1
Slew aim of 55 ps                  5,453    535      430    9,372   10.76  0.893  8.31%   56.4   11.7
=================================  =======  =======  =====  ======  =====  =====  ======  =====  =====

Each saves about 0.25 mW of workload power and 60 to 75 um2. They were not taken into release 1.3,
which was already signed off, and are the first candidates for the next base-layer change; their clock
skew and sign-off were not run. The ``ctl_clk`` tree now reaches its registers 13.1 ps before ``core_clk`` at
SS, where release 1.1 was 1.6 ps early. The routed balance step takes a buffer off the ``ctl_clk`` root
while ``ctl_clk`` is more than 12 ps late, and a buffer is worth about 24 ps: at 13.8 ps late it took one
off and left ``ctl_clk`` 10.3 ps early in the router's extraction (``Routed clock balance: core_clk 268.5
ps, ctl_clk 282.3 ps before and 258.2 ps after removing 1 buffers``). The paths between the clocks are
timed with that difference, and the clock-pin skew below already includes it.

Timing
------

Sign-off, ps:

===========  ======  ================  ================  ================  ================
Mode         Corner  Setup 1.1 / 1.2   Setup 1.3         Hold 1.1 / 1.2    Hold 1.3
===========  ======  ================  ================  ================  ================
func         SS      +73.5             +54.8             +28.6             +31.2
func         TT      +297.1            +292.1            +19.4             +18.9
func         FF      +352.7            +351.3            +12.2             +12.1
func_sw_off  SS      +73.5             +54.8             +28.6             +31.2
func_sw_off  FF      +356.6            +351.1            +12.2             +12.4
shift        SS      +6,537            +6,353            +28.6             +31.2
shift        FF      --                +6,641            +12.2             +12.1
===========  ======  ================  ================  ================  ================

Hold endpoints at FF in func below 10 / 15 / 20 ps: 0 / 296 / 6,743 in 1.1 and 0 / 718 / 8,829 in 1.3
(``make layout-eco-timing``). The repair now stops nearer its margin, because each delay cell is a
coarser step and fewer endpoints share padding.

Setup is repaired to 30 ps on the estimates (1.1: 45 ps) and reads +54.8 ps at sign-off, over the
+40 ps kept in func and func_sw_off. After global routing the flow's own estimate was +44.1 ps. Hold is
repaired to 15 ps after the tree and after global routing, then to 12 ps on the routed and extracted
wires for endpoints under it. In this run the router's extraction read +12.4 ps at worst, so that step
added no cell.

Area, cells and drop
--------------------

=============================  =================================  =================================
Figure                         Release 1.1 / 1.2                  Release 1.3
=============================  =================================  =================================
Cells, synthesized             50,882 / 50,961                    50,922
Cells, routed netlist          67,180 and 720 spare cells         60,421 and 720 spare cells
SLVT share of the routed cells 3.3%                               0.9%
Cell area (sign-off)           10,008 um2                         9,342.5 um2
Utilization, routed            60.1%                              57.1%
Starting utilization           53.0%                              52.9% (outline frozen)
Drop VDD / VDD_SW / VSS        0.73 / 0.86 / 0.93%                0.72 / 0.80 / 0.91%
=============================  =================================  =================================

Hand-off
--------

Every view is issued anew. The LEF abstract equals release 1.2's but for its header line, with all 612
signal pins in place, and the UPF is the same file. The models read back within the bounds (0.5 ps
optimistic, 25 ps pessimistic):

===========  ======  =====================================  =====================================  =======================
Mode         Corner  Worst optimistic                       Worst pessimistic                      Release 1.1 / 1.2
===========  ======  =====================================  =====================================  =======================
func         SS      0.07 ps (late at ``qp_data[17]``)      22.40 ps (hold of ``cx_data[30]``)     0.23 / 16.1 ps
func         FF      0.05 ps (late at ``qp_data[8]``)       8.69 ps (hold of ``cx_data[30]``)      0.00 / 8.9 ps
func_sw_off  SS      0.07 ps (late at ``qp_data[17]``)      22.40 ps (hold of ``cx_data[30]``)     0.23 / 16.1 ps
func_sw_off  FF      0.05 ps (late at ``qp_data[8]``)       8.69 ps (hold of ``cx_data[30]``)      0.00 / 8.9 ps
===========  ======  =====================================  =====================================  =======================

The most pessimistic figure, the hold of ``cx_data[30]``, stays under the 25 ps bound. The clock pins may now be up to 74.5 ps apart with
``ctl_clk`` later and 30.6 ps with it earlier (``make clock-pin-skew``; releases 1.1 and 1.2: 37.0 and
17.5 ps). Both are limited by hold at FF in func. The flow's constraints reserve the 1.1 figures on the
paths between the clocks.

``make handoff-compare`` compares the four models arc by arc with release 1.2's and lists every arc
that moved, without a bound (``build/handoff/compare_1_2.txt``)::

    cabac_enc_func_slow.lib
    liberty_diff: 6364 arcs and capacitances compared, 5347 moved by more than 0.0, 5347 of them on any pin as allowed, 1001 arcs in one model only or with tables of another size, listed without a bound, 0 faults
      moved se_valid[2] core_clk setup_rising fall_constraint: values up to 247.96, indices up to 0.48
      moved s_axi_rready ctl_clk setup_rising fall_constraint: values up to 228.57, indices up to 0.10
      moved ctl_clk ctl_clk minimum_period rise_constraint: values up to 196.27, indices up to 0.00
      moved ctl_rst_n ctl_clk setup_rising rise_constraint: values up to 184.05, indices up to 0.09
    cabac_enc_func_fast.lib
    liberty_diff: 6364 arcs and capacitances compared, 5450 moved by more than 0.0, 5450 of them on any pin as allowed, 898 arcs in one model only or with tables of another size, listed without a bound, 0 faults
      moved se_valid[2] core_clk setup_rising fall_constraint: values up to 134.22, indices up to 0.55
      moved qp_data[8] core_clk rising_edge fall_transition: values up to 125.63, indices up to 0.42

The setup arcs of ``se_valid`` now include the 64 AND gates that each valid drives. Those of
``s_axi_rready`` and ``ctl_rst_n`` and the ``ctl_clk`` minimum period moved with the new layout of the
control logic. Every port still meets the specification's budget at sign-off. Scan inputs whose chain now starts at a register of the other clock gained and
lost arcs, because chains are formed from the new placement.


What each change gained
-----------------------

Each change was judged on a layout of its own, in a clean work tree of its commit with ``build/``
empty: ``make synth layout-finish power-ratio`` and ``make layout-eco-timing``, whose timing equals
sign-off's to 0.1 ps. Each row adds one change to the row above. Area is the flow's final design area
less the 3,464 um2 of SRAM, which reads about 100 um2 above sign-off's ``cell_area_um2``. Power is
``make power-ratio`` at TT, setup is at SS in func and hold at FF in func.

=======================================  =======  =======  =====  ======  =====  =====  ======  =====  =====  =======
Step (commit)                            Hold     Clock    Gates  Area    Work   Idle   Ratio   Setup  Hold   ctl to
                                         buffers  buffers         um2     mW     mW             ps     ps     core ps
=======================================  =======  =======  =====  ======  =====  =====  ======  =====  =====  =======
First layout with the clamp (710d08e)    12,510   1,321    763    10,131  12.21  1.757  14.39%  83.8   11.4   30.9
Input isolation (f33b7da)                12,179   1,246    769    10,180  12.08  1.180  9.77%   75.5   12.5   32.8
ICGx5 gates, 45 ps slew aim (2c3b7e3)    12,916   796      432    10,116  11.26  1.076  9.56%   77.4   11.1   21.3
Delay cells for hold (0659950)           10,168   796      432    9,734   11.09  1.050  9.47%   84.4   10.8   21.4
Setup margin 30 ps (064a820)             10,173   654      432    9,688   10.98  0.998  9.08%   64.5   12.1   18.1
Scan reorder (3405449)                   5,692    654      432    9,389   10.96  1.005  9.17%   66.2   10.9   17.5
Request gate, frozen outline (635c163)   5,627    808      430    9,378   10.97  0.921  8.39%   56.6   10.7   10.7
Routed hold repair (2a7e22e)             5,629    808      430    9,378   10.97  0.921  8.39%   56.6   11.9   13.3
Clock-pin skew reserve (d9bb337)         5,504    683      430    9,391   10.83  0.882  8.15%   79.5   12.1   28.6
Frozen pins, release (7e8af3b)           5,455    755      430    9,448   11.01  0.924  8.39%   54.8   12.1   30.7
=======================================  =======  =======  =====  ======  =====  =====  ======  =====  =====  =======

- Input isolation (idle activity at the record and complexity pins) took 0.58 mW off the idle window.
- ICGx5 gates of up to 32 registers and the 45 ps slew aim (clock gates and the buffers below them)
  took the clock buffers from 1,246 to 796 and the gates from 769 to 432, and 0.82 mW off the
  workload. Hold between the clocks fell to 21 ps and the hold buffers rose by 737.
- Delay cells (hold buffers) saved 2,748 hold cells and 382 um2.
- The setup margin (over-repair) saved 46 um2 and 0.1 mW.
- The scan reorder (hold on scan links) saved 4,481 hold buffers and 299 um2.
- The request gate (idle clocking in the core access) took 0.08 mW off idle. The outline was frozen
  again in the same step, because the netlist alone gave one row less, which the die-area goal
  refused (24,329 um2 in a first sign-off run of that netlist).
- The routed hold repair took the worst hold at FF from 10.7 to 11.9 ps with two delay cells. The
  first sign-off run of that netlist without it read +8.5 ps on a scan-in port path.
- The clock-pin skew reserve took hold from ``ctl_clk`` to ``core_clk`` from 13.3 to 28.6 ps at FF.
- The frozen pins put every signal pin back where releases 1.0 to 1.2 had it: the placer had moved most
  of them for the new netlist (``bs_bytes[0]`` from 62.1 um on M4 to 56.5 um on M6). The pins cost
  0.18 mW of workload power, 57 um2 and 25 ps of setup against the layout with the placer's pins. The
  timing-driven placement then turned the ``scan_en`` port buffer into inverters, and the scan stitch
  now adds a port buffer where it finds none.

Each layout starts a new placement, so the rows differ by more than the change alone: setup moved
between +56.6 and +84.4 ps, and hold at FF between +10.7 and +12.5 ps, with changes that do not touch
those paths. A hold margin of 17 ps in the repair after global routing, tried in place of the routed
repair, took 10,118 hold buffers where 15 ps took 5,627, so it was not kept.

What was not checked
--------------------

- Release 1.2's columns of the power and hold tables are release 1.1's, measured on release 1.2's
  database, which differs from 1.1's only by 14 rewired spare gates.
- The power figures leave out the SRAMs (their run-time views have no power groups), and the activity
  comes from a simulation without cell delays, so glitches are not counted.
- The hold slacks without buffers are placement estimates corrected endpoint by endpoint.
- The two trials with smaller register groups per gate and a slower slew aim were judged by the
  project's own timing view and power ratio only, not by sign-off.
