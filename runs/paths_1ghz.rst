Setup paths at 1,000 ps
=======================

Before any change for the 1.0 GHz grade, we placed and routed release 1.3's sources unchanged except for the
periods: core_clk at 1,000 ps and ctl_clk at 2,000 ps in the flow's and both functional modes' constraints, port
budgets as before (470, 590 and 1,060 ps), SLVT free in synthesis and repair as in release 1.3. Synthesis gave
52,150 cells with 10.7% SLVT (release 1.3: 50,922 and 7.7%). The flow ran to GDS with release 1.3's settings.

The tables come from ``make path-classes``: each setup endpoint's worst path at SS, in func and func_sw_off, each
in an OpenROAD session of its own. The placed database is timed on placement estimates with ideal clocks, the
routed one as the ECO timing view times it (extracted wires, propagated clocks, the modes' constraints). Skew is
the capture clock's latency less the launch clock's, both before the pessimism that the common path removes.

Histogram
---------

Endpoints by setup slack at SS, lowest bins only (26,086 endpoints in func, 25,642 placed and 25,664 routed in
func_sw_off).

=================  ==========  =================  ==========  =================
slack (ps)         placed      placed             routed      routed
                   func        func_sw_off        func        func_sw_off
=================  ==========  =================  ==========  =================
-100 to -75        3           0                  0           0
-50 to -25         3           3                  2           2
-25 to 0           4           4                  31          31
0 to 25            67          63                 63          63
25 to 50           52          50                 37          37
50 to 75           94          87                 94          94
below 150          1,393       1,272              1,962       1,853
=================  ==========  =================  ==========  =================

Classes
-------

Each endpoint is sorted by the units at both ends of its worst path. The SRAM read class holds the paths from the
context SRAMs and the forwarding registers into the coder's range and state registers. The carry class holds
the paths into, through and out of the low register. Paths between the clocks and from or to a port have classes
of their own. No endpoint fell outside these classes.

Routed, func (func_sw_off differs only in the rate controller's and the ports' counts):

=============  ======  =======  ========  ===========  ================================================
class          < 0     0 to 25  25 to 50  worst (ps)   worst path
=============  ======  =======  ========  ===========  ================================================
SRAM read      3       19       8         -14.9        engine 1 context SRAM ``rdata_out[46]`` to ``range_value[5]``
carry          13      28       11        -22.5        engine 0 ``step_add[0]`` to ``u_low_reg.item_data[7]``
bit writer     0       0        0         65.7         engine 2 ``chunk_bits[1]`` to the byte packer's ``report_extra_bits[22]``
binarizer      9       15       18        -26.7        engine 0 ``decode_segment[0][32]`` to ``code_shift[0][6]``
rate control   8       1        0         -18.1        ``row_slot[0][55]`` to ``overflow_event[0]``
AXI, control   0       0        0         60.2         engine 1 ``u_ctx_init.qp[3]`` to ``sums[31]``
clocks         0       0        0         69.3         ``scan_in[12]`` to ``u_axi_regs.held_low[31]`` (SI)
ports          0       0        0         62.1         ``bs_ready[3]`` to the output buffer's clock gate
=============  ======  =======  ========  ===========  ================================================

Placed, func: the binarizer (4 endpoints below 0, worst -5.6 ps) and six output ports (worst -87.9 ps) failed.
The port paths ran from ``engine_reset_n_q[3]`` through the isolation clamp and the scan output buffer to
``scan_out[7]`` against its 590 ps budget, with 60.8 ps of unrepaired wire. Repair after the tree mended them
(62.1 ps routed).

Worst path of each failing class, routed:

=============  =====  ==========  ==========  =========  =========  ==============
class          depth  start (ps)  cells (ps)  wires (ps)  skew (ps)  pessimism (ps)
=============  =====  ==========  ==========  =========  =========  ==============
SRAM read      24     239.8       679.2       6.2        -52.2      20.3
carry          29     56.4        881.7       3.7        -63.1      34.4
binarizer      29     64.8        866.6       5.5        -53.9      22.2
rate control   30     56.2        865.5       15.7       -43.0      20.5
=============  =====  ==========  ==========  =========  =========  ==============

Depth counts every cell on the data path, buffers and inverters included. Start is the SRAM's access time or the
register's clock-to-output delay.

What limits the clock
---------------------

Wires are small on every class: under 16 ps a path. The cells of 24 to 30 levels take 680 to 880 ps, and the
launch registers of every failing class are clocked 43 to 63 ps after the capture registers, of which the common
path gives back 20 to 34 ps. At 850 MHz release 1.3's worst path had the same shape (21 cells, -37.5 ps of skew).

The flow's own repair did not use its means on them. After the tree it ended at -80.4 ps against its 30 ps
margin and reported the miss as over 4% of the period, which it does not close at higher cost or in the clock
tree. The worst path in the flow's view was not in any class above. It was ``scan_en`` into a clock gate's test
enable against the 590 ps port budget (-40.4 ps at the end of the flow). The flow times the functional clocks with
``scan_en`` free, so that the shift paths get hold repair, and so held ``scan_en``'s setup against the 1,000 ps
period. Sign-off holds ``scan_en`` at 0 in func and func_sw_off, and times its setup only in shift, at 10 ns.

The input ports were checked against the isolation fan-out that release 1.3 added. Each ``se_valid`` drives the
isolation of its 64 data bits: its worst path here is 127.1 ps above the 470 ps budget (``se_valid[0]`` to the skid
buffer's ``input_data[0]`` through one gate and six buffers).

Changes
-------

Each change was judged on a layout of its own from the same sources, timed by the ECO timing view and by
``make path-classes``. Setup and hold are the worst at SS and FF in func (func_sw_off agrees within 0.3 ps).

==================================================  ==========  ==========  ===================================
layout                                              setup (ps)  hold (ps)   worst class after
==================================================  ==========  ==========  ===================================
release 1.3's flow at 1,000 ps                      -26.7       12.5        binarizer
``scan_en`` setup out of the flow's view            +45.5       11.8        SRAM read (+45.5)
and clock gates of up to 24 registers, 55 ps aim    +54.8       11.7        carry (+54.7)
and the SRAM clock pins one tree level higher       +49.3       11.4        ports (+49.3), SRAM read (+53.5)
gates of 24, 55 ps aim, and a 30 ps skew aim        +38.9       12.4        (func_sw_off; func +40.0)
==================================================  ==========  ==========  ===================================

Taking ``scan_en``'s setup out of the flow's view (a flow-only exception; sign-off's shift mode still times it)
let repair close the whole block: every class rose above +45 ps, and repair after the tree reached its 30 ps
margin (+37.4 ps in the flow's view). The worst SRAM read path then had 17 cells and -2.4 ps of skew. The repair setting that we tried alongside (a higher effort, passed to the flow as an environment
variable) did not reach the flow's repair, and the two layouts were identical.

The clock-tree settings that release 1.3 tried and left out (gates of at most 24 registers, a 55 ps slew aim at
the registers) gained 9.3 ps of setup here and took 0.21 mW off the standard-cell power under the workload (make
power-ratio at the bench's 1,176 ps period, 11.15 to 10.94 mW). The SRAM read class gained most (+45.5 to
+57.9 ps), and the carry class became the worst (+57.6 to +54.7 ps).

Hanging the SRAM clock pins one buffer higher in the tree (``SRAM_CLOCK_LEVELS`` 3) clocked them earlier, but the
climb stopped at the engine's gated root, and the ports' and the carry class's paths lost more than the SRAM read
gained (+53.5 against +57.9 ps on the SRAM class). It is not taken.

A tighter skew aim for the tree (30 ps in place of 40) brought the flops' skew at SS from 52.7 to 34.0 ps, but
the tree grew from 4 to 6 to 4 to 7 levels and its insertion from 256 to 311 ps (means at SS, make clock-report).
Setup fell to +38.9 ps and the workload's standard-cell power rose by 0.75 mW (10.94 to 11.69 mW at 1,176 ps). The
grade keeps the 40 ps aim. With it, ``ctl_clk`` reaches its registers 1.0 ps before ``core_clk`` at SS (release
1.3: 13.1 ps).

No RTL change was needed: the grade closes with the pipeline as it is.
