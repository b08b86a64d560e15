Clock tree, SRAM clocks and control clock balance
==================================================

The tree is built on the stitched, placed design with a skew bound of 40 ps, with clock wires estimated
at M5's resistance. The flow's own repair after the tree is off. The hook after the tree hangs the SRAM
clock pins back on the register tree, balances ``ctl_clk`` against ``core_clk``, reads the constraints
again so that the port delays count from the mean arrival at the registers, and then repairs setup and
hold.

SRAM clock pins
---------------

The tree builder puts SRAM clock pins on a macro tree of their own, so their 18 pins are taken off before
the tree and connected again afterwards, under their own clock net. The first try connected each pin to
the leaf net nearest to it. Hold repair then added 8,796 buffers, and 5,857 of them sat in chains of about
nine in front of SRAM data, mask and enable pins::

    [INFO RSZ-0046] Found 2357 endpoints with hold violations.
            0 |  0 |     0 |  0 | +0.0% | -130.964 | -74809.333 | g_engine\[1\].u_engine.u_se_fifo.u_sram.u_macro/wdata_in[2]

The SRAM views ask 50 ps of hold on every input, with the 10% derate of a typical-only view on top, and
the leaf net was further loaded by the 25 fF clock pin, so the SRAM was clocked after the registers that
feed it. The pin was then moved up the tree, so that the SRAM is clocked a little ahead of its
registers. That also gives the SRAM read path the same time. Each level was tried on the same placement
(``SRAM_CLOCK_LEVELS``, setup before the repair, at the slow corner):

=====================  ==============  ================  ======================
Pin on                 Hold buffers    Setup WNS before  Hold WNS before repair
=====================  ==============  ================  ======================
leaf net               8,796           -119.8 ps         -131.0 ps
one level up           7,182           -75.8 ps          -148.2 ps
two levels up          5,783           -24.6 ps          -148.2 ps
three levels up        11,704          -99.3 ps          -249.8 ps
=====================  ==============  ================  ======================

Three levels up loads the trunk with the SRAM pins and slows every register below it, and the hold repair
no longer closed (24 ps left). Two levels were kept. A first sign-off of timing on that layout then failed
twice:

- ``slew/func/SS``: ``u_init_gate.u_icg/GCLK`` at 339 ps against 320 ps. The climb had reached the init
  table's own gate output, an ICGx1, and hung the SRAM pin on it. The climb now stops below the clock
  net itself.
- ``port_skew/func/SS/core_clk``: 101.6 ps against 58.8 ps (5% of the period), with 23 of 502 port
  registers over, the worst ``g_engine[3].u_engine.u_skid.input_valid`` at 383 ps against a mean of
  282 ps. The four FIFO write clocks hang on the ungated ``core_clk`` trunk, and their 25 fF each slowed
  the port registers under the same trunk. Each SRAM pin now has a BUFx4 of its own, fed from the chosen
  net and placed beside the nearest leaf buffer. Placed at the pin, these buffers had been legalized into
  the pin channel and left router markers there.

Control clock
-------------

The ``ctl_clk`` tree has 557 sinks and reaches them in about 120 ps, against 300 to 330 ps for
``core_clk``. Paths between the clocks are timed as synchronous, so buffers are added at the ``ctl_clk``
root until the middle of its latency range at the slow corner lies within 8 ps of that of ``core_clk``::

    Clock balance: core_clk 338.6 ps, ctl_clk 116.4 ps before and 331.2 ps after 9 buffers

Results
-------

Final run, before routing (wires estimated from placement, slow corner for setup, fast for hold):

===============================  ======================
Figure                           Value
===============================  ======================
core_clk tree                    301.5 to 329.1 ps, 27.6 ps skew, 39.2 ps largest register slew
ctl_clk tree before balancing    120.0 to 123.2 ps, 3.2 ps skew
hold buffers after the tree      5,968
hold buffers at global route     934
setup WNS after repair           +28.4 ps
hold WNS after repair            +5.1 ps
===============================  ======================

The skew and latency figures are the tree builder's own at the slow corner, before the SRAM buffers and
the control clock buffers were added. Sign-off's own figures for the routed layout are in the sign-off
record.
