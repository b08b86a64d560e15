First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (four engines, ``make synth``, slow corner, LVT with SLVT
where a path needs it) decided the engine count. Cells are counted per unit by
``scripts/cell_counts.py`` on the flat netlist, whose cell names carry their unit's instance path.

================== ======== ========== =====
Unit               Cells    Registers  SLVT
================== ======== ========== =====
engine, each of 4  10,983   2,537      737
rate_ctrl          5,931    1,958      288
axi_regs           1,259    561        9
core_access        547      145        10
clamps             258      0          0
init_table         69       18         2
root clock gates   13       0          0
power_ctrl         9        3          2
top level          891      79         24
total              52,909   12,912     3,283 (6.2%)
================== ======== ========== =====

Engine count
------------

The specification asks for the engine count within 3 to 5 whose total comes nearest the planned
49,000 cells. With the shared logic at 8,977 cells and an engine at 10,983:

=========== ======== =================
Engines     Cells    Distance to plan
=========== ======== =================
3           41,926   -7,074
4           52,909   +3,909
5           63,892   +14,892
=========== ======== =================

``NUM_ENGINES`` stays at 4. The shared logic matches the plan's 9,000. An engine is 10% over
the plan's 10,000, mostly in the front end's buffering (about 380 flops of skid buffer, FIFO port
register and prefetch) and the back end's in-flight queue. No unit holds a RAM built from flops.

Timing at synthesis
-------------------

Synthesis met the clock by its own layout estimate with a 10% late derate. The closest paths were
the coder's step adder into the low register, the context SRAM's read data into the coder's range
register, and the rate controller's first pipeline stage, all within 2 ps. The clamped ``bs_valid``
of engines 2 and 3 met its 590 ps output budget by 0.3 ps.
