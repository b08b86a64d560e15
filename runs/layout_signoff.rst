Sign-off of the routed layout
=============================

Two whole runs of ``signoff run signoff/cabac_enc.toml -j 8`` were made on routed layouts, each in a
folder of its own (``--out``), with nothing else heavy on the machine.

First run
---------

The first layout was built from a netlist that the RTL had since moved past (the clamp change at a core
reset and the SE FIFO change), so every check that compares the layout with the RTL or the netlist
failed, and so did the netlist simulation of a core reset::

    FAIL  equiv        3 of 6 items passed, 733 s
            fail outputs: 70 of 210 outputs differ from the synthesised netlist: bs_bytes[4], ...
    FAIL  gatesim      23 of 24 items passed, 1602 s
            fail final/test=core_reset: ... isolated engine 2 output not clamped ...
    FAIL  structure    6 of 7 items passed, 75 s
            fail constant_output: 2 constant outputs not listed under [[allow]] ...

Everything that judges the layout itself passed: placement, grid, routing, DRC, LVS, slack, electrical,
clocks, power and drop. The layout was then rebuilt from a fresh synthesis of the current RTL.

Final run
---------

The second run, on the layout of the current netlist, took 40 minutes and passed::

    PASS  equiv        6 of 6 items passed, 619 s
    PASS  slack        54 of 54 items passed, 841 s
    PASS  routing      6 of 6 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 1797 s
    PASS  ir           3 of 3 items passed, 2088 s
    PASS  clocks       24 of 24 items passed, 2404 s
    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It was run with ``--record``, which wrote ``runs/signoff.csv``.

======================================  =========================  =========================
Figure                                  First run                  Final run
======================================  =========================  =========================
setup slack, SS (func)                  +28.0 ps                   +20.9 ps
hold slack, FF (every mode)             +5.1 ps                    +4.6 ps
clock skew                              34.7 ps                    31.9 ps
clock latency                           330 ps                     279 ps
port register skew, worst               18.9 ps                    16.2 ps (limit 58.8)
clock slew at registers (TT)            27.0 ps                    22.9 ps
drop, VDD / VDD_SW / VSS                0.74 / 0.86 / 0.93%        0.73 / 0.80 / 0.93%
SRAM power                              15.23 mW                   15.23 mW
total power                             25.21 mW                   24.83 mW
router markers, DRC markers judged      0, 0                       0, 0
cell area (no fill, decap or tap)       9,556 um2                  9,398 um2
utilization                             57.5%                      57.4%
======================================  =========================  =========================

The drop is fed at the points under the bump pads that ``[power] sources`` lists (24, 16 and 36 points
on VDD, VDD_SW and VSS). The SLVT share of the final netlist is 3.4% of 60,879 cells, counted on the
layout's netlist without physical cells.

ECO stage
---------

No violation remained, so no ECO was needed. The scripted ECO stage (``make layout-eco``) was run once on
the final database to see that it works: it repaired with extracted parasitics, rerouted 2,154 nets with
0 router markers and wrote a GDS in a flow variant of its own. Its session read a hold slack of -48.8 ps
before the repair, where sign-off reads +4.6 ps, so its timing view does not match sign-off's yet. Its
result was not signed off and is not the layout above.

Not covered
-----------

- Paths through the SRAMs rest on typical-only views, so their slack is an estimate, as sign-off notes.
- The DRC deck ran on 54 of the 266 windows of the die. 40,838 markers in 13 rules that stock blocks also
  break are not judged.
- No scan shift simulation was run on this netlist. The closing run (run record Closure of the routed layout)
  ran one on its own signed-off netlist, and it passed.
