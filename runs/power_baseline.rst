Power, hold buffers and clock trees of release 1.1
==================================================

Release 1.3 is to recover standard-cell power, so we first measure where it goes. The figures below are
from release 1.2's routed database (``rc_rows/6_final.odb`` with its ``6_final.spef`` and ``6_final.def``,
from the clean ``make signoff`` run at ``c6bc3a2``). Release 1.2 is release 1.1 with 14 rewired spare
gates and the same cells, and its power ratio is 1.1's 14.53%, so the database stands for release 1.1.

Power
-----

We ran ``make power-breakdown`` at commit ``438cd5c`` with ``OWN_RESULTS`` on that database and
``POWER_ACTIVITY`` on the power ratio's work folder of the same run. Its dumps of ``test=idle`` and
``test=workload`` (seed 1, the routed netlist, top-level nets) are newer than the database, so they were
reused and not simulated again. The windows are those the testbench printed: idle from 12,904.248 to
15,844.248 ns (2,500 core cycles) and workload from 7,903.308 to 37,406.796 ns. Power is at TT (0.7 V,
25 C), per instance from the layout tool after reading each window of the dump, with macros left out.

The cells add up to the power ratio's own figures: 1.7805 mW idle and 12.2500 mW workload against
1.7805 and 12.2504 mW. The 0.0004 mW is the rounding of the group report to four digits (its total is
printed as 1.2288e-02 W), and the ratio stays 14.53%.

By unit. A cell without a unit in its name (tree, hold, repair and port buffers, remapped gates, the top
level's gates) takes the unit that most named cells behind its fan-out have, else that of its fan-in. The
clock trees above the root gates are the buffers from the clock ports down to the first clock gate,
register or SRAM, so they include the ungated branches to the engines' port registers and FIFO write
clocks and the whole ``ctl_clk`` tree.

=============================  ======  ========  ============
Unit                           Cells   Idle mW   Workload mW
=============================  ======  ========  ============
Engine 0                       13,441  0.1929    2.6086
Engine 1                       13,280  0.1918    2.6710
Engine 2                       13,385  0.2063    2.9490
Engine 3                       13,579  0.2088    3.0254
Rate controller                9,021   0.1018    0.1066
Init table                     282     0.0039    0.0045
AXI and control                3,654   0.3185    0.3184
Power control and clamps       363     0.0044    0.0115
Clock trees above root gates   118     0.5514    0.5514
Scan port buffers              55      0.0001    0.0028
Spare cells                    720     0.0007    0.0007
Unassigned (two tie cells)     2       0.0000    0.0000
Total                          67,900  1.7805    12.2500
=============================  ======  ========  ============

By clock and by supply. A register, clock gate or tree cell takes the clock at its clock pin. Any other
cell takes the clocks of the data arriving at its output, that is, of its fan-in registers and of the
input ports timed against them. Cells reached by both clocks are listed apart, and "none" holds the
spare, tie and other cells with no clocked fan-in. The supply is the power pin of the cell in the DEF.

======================  ======  ========  ============
Clock or supply         Cells   Idle mW   Workload mW
======================  ======  ========  ============
``core_clk``            62,299  1.5418    12.0114
``ctl_clk``             2,981   0.2195    0.2195
Both                    660     0.0023    0.0023
None                    1,960   0.0168    0.0168
VDD                     40,983  1.3891    6.2335
VDD_SW                  26,917  0.3913    6.0165
======================  ======  ========  ============

By cell class, with the idle window split into internal, switching and leakage power:

==================  ======  ==========  ===========  =========  ========  ============
Class               Cells   Internal    Switching    Leakage    Idle mW   Workload mW
==================  ======  ==========  ===========  =========  ========  ============
Clock buffers       1,317   0.2350      0.3737       0.0039     0.6126    4.0025
Clock gates         769     0.0336      0.0026       0.0021     0.0383    0.5299
Flops               12,247  0.3792      0.0007       0.0368     0.4168    5.4933
Hold buffers        12,262  0.3934      0.0986       0.0193     0.5113    0.3816
Setup/DRV buffers   2,343   0.0000      0.0000       0.0196     0.0196    0.2607
Port buffers        599     0.0641      0.0561       0.0006     0.1209    0.0372
Other logic         37,643  0.0008      0.0012       0.0582     0.0602    1.5441
Spare cells         720     0.0000      0.0000       0.0007     0.0007    0.0007
Total               67,900  1.1062      0.5329       0.1414     1.7805    12.2500
==================  ======  ==========  ===========  =========  ========  ============

Leakage is 0.1279 mW in the workload window, since it depends on the state the cells hold.

Idle nets
---------

In the idle window 1,984 of 69,763 nets toggle. A net's cost is its own switching power (half C V squared
at its toggle rate, with C from the extraction) plus the internal power of the cells that it drives,
each cell's shared among its toggling inputs by toggle rate. These costs add up to the window's whole
dynamic power (1.6391 mW), and the switching part matches the tool's 0.5329 mW. The top 30 nets are all
clock nets, between 11 and 23 uW each, so the report also sums the costs by why a net toggles::

    why                                      unit                             nets        uW
    clock net above the root gates (core_clk clock trees above root gates       74   591.290
    clock net above the root gates (ctl_clk) clock trees above root gates       44   211.369
    logic from input port se_data            engine 3                          297   143.949
    logic from input port se_data            engine 2                          336   143.690
    gated clock below an open gate           AXI and control                    10   131.288
    logic from input port se_data            engine 1                          381   129.795
    logic from input port se_data            engine 0                          384   129.721
    logic from input port cx_data            rate controller                   155    65.968
    input port se_data                       port                              256    57.831
    gated clock, gate open                   AXI and control                     6    16.292
    input port cx_data                       port                               32     7.558

Of the top 30 nets, 21 are ``core_clk`` and ``ctl_clk`` tree nets above the root gates (the largest is
``clknet_1_0_0_core_clk`` at 23.2 uW), three are the nets from the ``sram_clock`` buffers to the record
FIFOs' write clocks, also above the root gates (about 11.5 uW each), and six are the gated clocks of
``u_core_access`` (12 to 20 uW each). Why these and the other large groups toggle:

- ``core_clk`` tree above the root gates (0.59 mW). It runs to the root gates of the engines, rate
  controller and init table, and to the ungated branch of each engine's port register (``u_skid``) and
  FIFO write side, including the SRAM write clocks. The specification (Clocks) allows this in idle.
- ``ctl_clk`` tree and the AXI registers (0.21 mW tree, and much of the 0.24 mW of AXI and control flops).
  The control domain has no clock gate, and ``ctl_toggle`` flips at every ``ctl_clk`` edge, which the core
  side samples for the phase. The specification allows the control domain to toggle in idle.
- Gated clocks of ``u_core_access`` (0.15 mW with their gates, 82 request registers). Synthesis gated the
  request registers (``word_address_q``, ``table_wdata`` and the other targets) on ``state_q == STATE_IDLE``
  alone and kept ``new_request`` as the flops' own enable. The gates' enable (``u_core_access._0033_``) is
  therefore high for the whole idle window. These are root-gated ``core_clk`` registers, so the
  specification does not allow them to toggle in idle. Writing the enable as the full
  ``state_q == STATE_IDLE && new_request`` should close these gates.
- ``se_data`` (0.60 mW with its port nets) and ``cx_data`` (0.07 mW). The testbench drives random data on
  ``se_data`` of an engine whenever its ``se_valid`` is low, and on ``cx_data`` whenever ``cx_valid`` is
  low, at every cycle. The data runs through the input buffers and about 1,270 hold buffers (0.49 mW in
  all, nearly all of the hold buffers' idle power) to the D pins of the port registers, which do not load
  it. This is not "no input" in the specification's sense, so the specification's statement does not
  cover it. It is still likely on a chip, because the valid/ready interfaces leave data free while valid
  is low, and the hold buffers added at those inputs for the hold margin make it costly.

Other toggling cells are small: 5 nets of logic from the ungated ``ctl_toggle`` register in AXI and
control (2.7 uW) and the clock ports themselves (5.7 uW). The engines' and rate controller's own logic
behind their root gates does not toggle.

Hold buffers by kind
--------------------

Release 1.1's routed layout carries 12,262 hold buffers (``hold<N>``: 8,422 BUFx2 and 3,840 BUFx4, all
LVT) for 12,247 clocked scan flops, where release 1.0 had 6,421. These sections record which paths needed
them and how the clock trees are built, as the baseline for release 1.3. Every figure comes from release
1.1's database as the release 1.2 build at ``c6bc3a2`` rebuilt it
(``layout/results/asap7/cabac_enc/base``, ``6_final.def`` sha256 ``4445945840b8ed7b...``), through
``make hold-kinds`` and ``make clock-tree-stats`` as committed with this file, with ``OWN_RESULTS`` set to
that folder. The power per tree
level comes from release 1.2's database (``rc_rows``) and the workload window of its power-ratio run,
because only that database has a finished activity run. Its clock tree equals release 1.1's cell for
cell, which the script checks.


Each mode (func, func_sw_off, shift) is timed at each corner in an OpenROAD session of its own, loaded,
extracted and constrained as the ECO timing view does it. Each buffered endpoint (one with a hold buffer
in its fan-in) gets its worst hold slack in three views:

- as built, with extracted parasitics;
- without the hold buffers, taken out by ``remove_buffers`` with the list of ``hold<N>`` names, and every
  net estimated from placement (the joined nets have no routed wires). The estimate's own error at the
  same endpoint on the design as built is subtracted;
- with the buffers in place on their routed wires but annotated with no delay, as a cross-check.

An endpoint takes the kind of its worst path without the buffers, over every mode and corner. A buffer
takes the kind of the worst endpoint in its fan-out. The repair in the flow ran on the flow's own
constraints (``scan_en`` free) with the 15 ps margin of the specification (ERLANGEN-CABAC specification,
Timing budgets), so the table counts the endpoints below 15 ps without buffers.

=====================  =======  ==============  =========  ========  ==================  ===============
Kind                   Buffers  BUFx2 / BUFx4   Endpoints  < 15 ps   Worst without (ps)  Binds
=====================  =======  ==============  =========  ========  ==================  ===============
scan shift (QN to SI)  6,104    5,184 / 920     5,703      5,583     -15.3 FF, -16.8 SS  FF
flop to flop           776      647 / 129       1,866      626       -2.0 FF             FF
into SRAM pins         2,954    1,392 / 1,562   998        992       -55.8 SS, -54.4 FF  FF (984), SS
ctl_clk to core_clk    941      375 / 566       383        324       -9.6 FF             FF
input to register      1,485    823 / 662       723        382       -45.9 SS, -31.2 FF  FF (397), SS (323)
register to output     1        0 / 1           1          0         +36.0 FF            --
not timed (SE pin)     1        1 / 0           1          --        --                  --
total                  12,262   8,422 / 3,840   9,675
=====================  =======  ==============  =========  ========  ==================  ===============

The three modes give the same worst figure for every kind but input to register and register to output,
where func_sw_off differs by under 1 ps. None of the buffered endpoints' worst paths runs from core_clk
to ctl_clk. Each endpoint's worst slack without buffers, over all modes and corners:

=====================  =====  =========  =======  =======  ========  ========  =====
Kind                   < -50  -50..-25   -25..0   0..10    10..15    15..25    >= 25
=====================  =====  =========  =======  =======  ========  ========  =====
scan shift             0      0          299      2,664    2,620     120       0
flop to flop           0      0          15       178      433       252       988
into SRAM pins         20     128        708      132      4         5         1
ctl_clk to core_clk    0      0          264      45       15        42        17
input to register      0      303        43       18       18        68        273
=====================  =====  =========  =======  =======  ========  ========  =====

What causes each kind:

- Scan shift. Each SI is wired to the QN of the flop before it, so the path is one clock-to-QN and one
  wire, and its slack is that delay less the SI hold time, the skew between the two flops and the 8 ps
  uncertainty. That lands between 0 and 15 ps for most pins. 2,620 endpoints lie between 10 and 15 ps,
  so within the estimate's error their buffers exist for the margin alone. 2,664 lie between 0 and
  10 ps and 299 below 0. STA checks SI hold in func mode too, so holding ``scan_en`` at 0 in the flow
  would not remove these buffers. The kit's SDFH views carry an SI hold check with no condition beside
  the two conditioned on SE, and all 12,247 clocked SI pins have a hold path in func and shift (12,065
  in func_sw_off). The worst func hold path of the layout as built is one of them (12.2 ps at FF).
- Flop to flop. Short paths such as QN through an inverter to D, between flops on different leaf
  nets. 626 endpoints are below the margin, and the worst reaches -2.0 ps. The other 1,240 lie behind
  the same mid-path buffers as those.
- SRAM pins. The SRAM views ask 50 ps of hold on every input, and 10% more with the derate of a
  typical-only view, which no register path meets without delay. The views are typical only, so both
  corners bind alike. 998 of the 1,300 data and control inputs of the ten SRAMs are buffered, with
  about three buffers each. Only 281 chains end on an SRAM pin. The rest end on the logic in front of
  it.
- Between the clocks. Every such endpoint is a core_clk register fed from a ctl_clk register. The trees
  are balanced at SS, and at FF ctl_clk reaches its flops 4.6 ps before core_clk on average while the
  core flops spread up to 169 ps. Short paths from ctl_clk registers, such as ``u_axi_regs.held_low``
  into ``u_core_access``, then need delay at FF.
- Input to register. The minimum input delay of 0 ps counts from the clock pin of one reference
  register (the one nearest the mean arrival). The hold check takes that pin's early arrival and the
  capturing register's late one, with the 5% derates and no common-path credit between the two
  branches. At SS the insertion is 266 ps, so the derates alone cost about 27 ps, and at FF about
  16 ps. For ``g_engine[2].u_engine.u_skid.input_data[62]`` at SS the reference arrives at 234.0 ps and
  the capture clock at 288.7 ps, and five hold buffers (101 ps) give +56.6 ps, so it would miss by
  45 ps without them.
- Register to output and not timed. One buffer on an output path is not needed in any sign-off view
  (+36 ps without it). One sits in front of an SE pin, which the flow times with ``scan_en`` free and
  every sign-off mode holds constant.

Accuracy of the figures without buffers. The placement estimate alone reads hold 1.1 ps worse than the
extraction on average at FF, but with a spread of 10.5 ps (one sigma over 26,425 endpoints) and single
endpoints from 83 ps worse to 66 ps better. On the buffered endpoints it is 4.4 ps worse with 14.1 ps of
spread. We take most of that error to lie in the estimated clock tree, which the removal leaves as it is,
so it is subtracted endpoint by endpoint. Without that step the worst between the clocks would read
-81.6 ps instead of -9.6 ps. The view with zero-delay buffers on routed wires agrees with the corrected figures
to 1.4 ps on average (4.3 ps sigma) at FF and 4.0 ps (7.9 ps sigma) at SS, which bears that out, and each
kind's worst lies within 7 ps in both. The joined nets were never routed and extracted, so the figures
are estimates of that order.

A first count by structure alone, by what each chain of hold buffers ends on, gave 5,714 SI loads, 1,309
D loads, 1,121 logic loads and 281 SRAM pins, and chains starting at 6,192 flop outputs, 1,352 logic
outputs, 315 input buffers and 26 input ports. That count puts the SRAM and between-clock buffers whose
chains end on logic among the functional ones.

Clock trees
-----------

``core_clk`` enters through two buffers and reaches its flops through 735 gates (ICGx1): the root gates
(one per engine, the rate controller and the init table) and the register-level gates that synthesis
added below them. ``ctl_clk`` starts with the six BUFx4 of the balance chain and has 34 gates. Insertion
and skew, functional mode, without derates, with the extracted parasitics:

=======  ========  ======  ======  =========  =========  =========  =========  =================
Corner   Clock     Flops   SRAMs   Min (ps)   Mean (ps)  Max (ps)   Skew (ps)  Skew with SRAMs
=======  ========  ======  ======  =========  =========  =========  =========  =================
SS       core_clk  11,690  18      254.0      266.4      284.2      30.2       103.3
SS       ctl_clk   557     0       262.9      264.8      266.9      4.0        4.0
FF       core_clk  11,690  18      146.8      157.5      168.9      22.2       57.6
FF       ctl_clk   557     0       150.9      152.9      154.7      3.8        3.8
=======  ========  ======  ======  =========  =========  =========  =========  =================

The SRAM clock pins hang two levels up the tree on purpose and are clocked early (run record Clock tree,
SRAM clocks and control clock balance). The netlist holds
12,295 flops, 48 of which (one in each spare cell cluster) have their clock pin tied low.

The trees hold 1,317 buffers and 769 gates, all ICGx1. Every gate drives exactly one buffer, and 757 of
those buffers drive flops only, 14.0 on average (BUFx5 245, BUFx4f 182, BUFx6f 170, BUFx4 70, BUFx3 42,
BUFx10 21, BUFx8 16, BUFx12 5, BUFx16f 3 and BUFx12f 3). The other 12 drive further buffers. 11,952 of
the 12,247 clocked flops (97.6%) sit behind a gate, with 9 to 249 flops a gate (median 14). 118 buffers
lie above the gates or on ungated branches and 1,199 below them. Every leaf net is driven by a buffer,
never by a gate:

=================  ====  ====  =====  ======  ======  =====
Flops on the net   1-4   5-8   9-12   13-16   17-24   > 24
=================  ====  ====  =====  ======  ======  =====
Leaf nets          34    112   187    636     1       0
=================  ====  ====  =====  ======  ======  =====

That is 970 leaf nets with 12.6 flops each on average, at most 18.

Clock power at TT in the workload window (7,903 to 37,407 ns), per level of the tree. A cell's figure
holds its internal power and the switching of the net it drives, flop clock pins included:

=========  =====  ======  =============  ======
Clock      Level  Cells   Power (uW)     Share
=========  =====  ======  =============  ======
core_clk   1-2    2       32.9           0.7%
core_clk   3      6       23.8           0.5%
core_clk   4      9       66.4           1.5%
core_clk   5      24      246.2          5.4%
core_clk   6      146     1,123.6        24.8%
core_clk   7      919     955.5          21.1%
core_clk   8-9    868     1,956.2        43.2%
ctl_clk    1-10   112     127.8          2.8%
=========  =====  ======  =============  ======

Level 7 holds 723 of the gates and level 8 the buffers below them. The gates take 530 uW (11.7%), the
buffers above them 551 uW (12.2%) and those below 3,451 uW (76.1%). The tree's 4,532 uW equals the power
report's clock group and 37% of the block's 12.29 mW in that window. The flops themselves take 5,493 uW
(the sequential group). The buffer under each gate carries most of the tree's power.

What was not checked
--------------------

- The windows were not simulated again. The run reused the dumps of the power ratio run on the same
  database, so the simulation path of ``make power-breakdown`` has not yet run in this record.
- SRAM power is outside the figures, since the SRAM views are the run-time copies without power groups.
  The ungated FIFO write clocks therefore cost the macros more than the table shows.
- The cost split charges a cell's internal power to its toggling inputs by toggle rate, which is an
  approximation for flops whose D and clock both toggle. Clock pins of ungated nets take their activity
  from the clock definition, not from the dump.

- The figures without hold buffers rest on placement estimates, corrected as above. No layout without
  the buffers was routed.
- A buffer ahead of a fork is counted once, under the kind of its worst endpoint.
- Paths into the SRAMs rest on their typical-only views.
- The power per level is that of release 1.2's database. Its tree equals release 1.1's, but the
  activity of release 1.1's own netlist was not simulated.
