Release 1.0: exit criteria and hand-off views
=============================================

Every figure here comes from one command, ``make signoff``, run in a clean checkout of commit
``65d837e`` with ``build/`` linked to an empty folder (the closing run in the
run record Closure of the routed layout). It built the layout, ran the sign-off command, the project's own
checks and ``make handoff`` on that one routed database, and exited 0 after 39 minutes.

Sign-off
--------

::

    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All three modes (func, func_sw_off, shift) were judged, with the die-area goal of the frozen
outline. The worst paths and the ECO view beside them are in the run record Closure of the routed layout.

Power-off simulation of the routed netlist
------------------------------------------

The routed netlist runs with VDD_SW off and the outputs of its switched cells forced unknown. The
switched cells are those whose power pin the DEF puts on VDD_SW, so cells that the layout added
count by their place, not their name::

    power_domain: 23873 switched cells, 258 nets leave them, 7499 registers on VDD
    power_off: 7499 VDD registers compared with the twin in 14410 cycles
    power_off: engine 0 194 of 194 words
    power_off: engine 1 74 of 74 words
    power_off: engine 2 63 of 63 words
    power_off: engine 3 101 of 101 words
    POWER OFF PASS

No VDD register took an unknown past the clamps. Engines 0 and 1 coded bit-exactly with VDD_SW off,
and engines 2 and 3 after power-up and context re-initialization.

Static drop
-----------

At the specification's workload with the SRAMs at their stated 15.23 mW, fed at the bump pads:

=======  ======  =======  ============================================
Rail     Drop    mV       Worst point
=======  ======  =======  ============================================
VDD      0.73%   5.08     engine 0's context SRAM
VDD_SW   0.80%   5.60     engine 3's context SRAM
VSS      1.12%   7.83     an SRAM clock buffer near the south-west
=======  ======  =======  ============================================

The limit is 2.4% at 1x on each rail (the specification's 3% at 1.25x).

Idle-to-full power
------------------

``make power-ratio`` times the routed netlist with its parasitics at TT, with the activity of the
testbench's sustained workload and of its idle run::

    window         from ns        to ns     seq mW    comb mW   clock mW   cells mW
    workload      7903.308    37406.796     5.5045     2.0685     4.2473    11.8198
    idle         12904.248    15844.248     0.4157     0.6579     0.5900     1.6635
    Idle-to-full ratio: 14.07% (limit 15%)

Hand-off views
--------------

Each view was written from the same database into ``build/handoff`` and read back by another tool:

===========================  ================================================================
View                         Read back
===========================  ================================================================
GDS                          pass: top cell ``cabac_enc``, extent equal to the DEF's die
LEF abstract                 pass: 615 pins against the DEF, side and layer each; supply pins
                             on the bumps of their nets
Netlist, with supplies       pass: both elaborated with the cell and SRAM models
SPEF, SS and FF              pass: every driver annotated
SDC, three modes             pass: read with no warning
Liberty, func and            pass at SS and FF. Worst differences from the flat timing: 16.7 ps
func_sw_off                  pessimistic (setup of ``cx_data[19]``, SS), 6.6 ps optimistic
                             (setup of ``s_axi_arvalid``, SS), 9.0 ps pessimistic (hold of
                             ``s_axi_arvalid``, FF); clock-to-output within 1 ps
UPF                          pass: supply ports equal to the LEF's power pins, read by OpenROAD
===========================  ================================================================

Not run
-------

- No top was routed against the abstract.
- The Liberty models do not cover shift mode, and their SRAM arcs rest on typical-only views.
- The record check compares with ``runs/signoff.csv`` only on the next run, since this run wrote it.
