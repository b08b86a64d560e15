Placement of the second synthesized netlist
============================================

A new netlist (51,434 cells, 12,503 registers) replaced the first while the flow was being finished. The
next ``make place`` staged it, threw away every database after synthesis and placed it again with no
change to the scripts, in 1.5 minutes.

::

    Outline: cells 8627.3 um2, macros 3464.4 um2, core 178.632 x 127.710 um (473 rows), utilization 53.0%
    Outline: core 2.160 2.160 180.792 129.870, die 0 0 182.952 133.920, north margin 4.05 um
    Scan swap: 12503 flops replaced by scan flops, 0 DFFHQN or DFFLQN left
    Power region: 2.160 1.460 180.792 50.110 um, 175 rows plus 0.7 um at each end, 21428 instances (4 macros)
    Bumps: 12 at a 50.0 um pitch, 4 VDD, 2 VDD_SW, 6 VSS

The smaller core brought the top bump row 1.6 um closer to the north core edge, so the north margin grew to
4.05 um to keep its pads on the die.

============================  ====================  ====================
Figure                        First netlist         Second netlist
============================  ====================  ====================
cells placed, without taps    56,388                54,179
setup, slow corner            -0.9 ps (TNS -0.9)    +47.9 ps (TNS 0)
hold, fast corner             -12.1 ps (TNS -2773)  -12.2 ps (TNS -2982)
utilization                   54.3%                 54.4%
SLVT                          4.2%                  4.9%
trial global route            no overflow           no overflow, 16.2%
drop at 1x, VDD               1.08%                 0.92%
drop at 1x, VDD_SW            1.23%                 1.23%
drop at 1x, VSS               1.39%                 1.18%
floorplan check               98 passed             98 passed
============================  ====================  ====================

Clocks are ideal and wires estimated from placement. The hold misses are again at SRAM data inputs. The
cells draw 27.9 mW at an activity of 0.2, with 15.2 mW of SRAM on top.

``signoff run signoff/cabac_enc.toml --early build/layout/cabac_enc_placed.def`` passed lock, placement
(taps of all 54,179 cells), exceptions, constrained and sdc, for SIGNOFF PARTIAL, in 4.5 minutes::

    figures: timed_endpoints=80397 exceptions=7 excepted_endpoints=0
