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

What was not checked
--------------------

- The windows were not simulated again. The run reused the dumps of the power ratio run on the same
  database, so the simulation path of ``make power-breakdown`` has not yet run in this record.
- SRAM power is outside the figures, since the SRAM views are the run-time copies without power groups.
  The ungated FIFO write clocks therefore cost the macros more than the table shows.
- The cost split charges a cell's internal power to its toggling inputs by toggle rate, which is an
  approximation for flops whose D and clock both toggle. Clock pins of ungated nets take their activity
  from the clock definition, not from the dump.
- The hold and clock tree part of this record is not filled in here.
