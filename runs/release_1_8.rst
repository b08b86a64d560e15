Release 1.8: derivative with 128-record SE buffers
==================================================

Release 1.8 adds ``cabac_enc_se128``, the 850 MHz block with a ``fakeregfile_128x64`` under each engine's
record FIFO, so that mode decision can keep running for 64 more records per engine while a shared stream
packer holds ``bs_ready`` low. Everything at the ports, the outline, pins, bumps and every timing budget are
the 850 MHz grade's. The other three layouts and revision 1 do not change. The measure-first runs and the
changes they led to are in the run record 128-record derivative: measure first.

One RTL
-------

``cabac_enc`` takes ``SE_DEPTH`` from the define ``CABAC_SE_DEPTH`` (64 where it is not defined) and passes it
through ``slice_engine`` to ``se_fifo``, where it sets the pointer and address widths. The register file is the
module ``sram_64x64``, in ``rtl/sram_64x64.sv`` on the 64x64 macro and in ``rtl/se128/sram_64x64.sv`` on the
128x64 macro, with the same module, instance and port names. ``design_se128.json`` lists the second, defines
``CABAC_SE_DEPTH`` as 128 and names two SRAM masters (design review DR-19). Each wrapper takes the FIFO's depth
as ``WORDS`` and asserts it, so a simulation that reads the derivative's wrapper without its define stops; the
reset check did so when run from a design file without the define (``RESET XCHECK FAIL``).

At the default the synthesized netlist is byte-identical to release 1.7's (``fc40a566...``). The derivative's
has 50,847 cells (``6dceae52...``).

Capacity
--------

``make se-capacity`` builds the testbench ``tests/se_capacity_tb.sv`` from each design file's sources and
defines, stalls engine 0 three times with ``bs_ready`` low until ``se_ready`` has stayed low for 1,024 cycles,
releases it, and compares the streams of engine 0 and of engine 1 (never stalled) with the model word for word.
1,887 records pass through engine 0, so the FIFO fills three times and its pointers wrap at both depths.

====  ==========  ===========  ==========
Fill  64 records  128 records  difference
====  ==========  ===========  ==========
1     151         215          64
2     272         336          64
3     249         313          64
====  ==========  ===========  ==========

Both streams matched the model in both builds (65 and 81 words). ``make se-capacity-seen`` patches the
derivative's full flag back to 64 entries (``tests/se_capacity_full64.patch``) and must see the check fail on
the difference alone: it took 151, 272 and 249 records, and the check failed on all three fills. The counts
include what the binarizer and back end take before the output buffer fills (83 to 204 records here), which
depends on the records' bits, so the test holds the difference, not an absolute count.

The locked bench ran unchanged on the derivative's RTL, synthesized and routed netlists in sign-off (bench,
gatesim, coverage and mutants): 1.62 bins per cycle on the residual-heavy stream, and no item failed because
of the depth.

Release run
-----------

``make signoff`` ran once, as one command, in a clean checkout of commit ``a4db0ea`` with ``build/`` linked to
an empty folder. It laid out the four layouts, ran their sign-off, own checks and hand-off views with three
grades side by side and the fourth after, compared the three base layouts' models with their releases', ran the
three top-level trials with their faults tests, read every hand-off folder's cell names, held the derivative's
LEF to the 850 MHz grade's, checked the library of the three blocks, made and signed off revision 1, and held
the base layouts and revision 1 to their released files. It ended with exit 0 after 131 minutes::

    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_se128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    HANDOFF NAMES PASS cabac_enc_se128: netlist, supply netlist, LEF, 4 Liberty files, GDS
    HANDOFF LEF SAME PASS cabac_enc_se128: 615 pins and 636 port shapes as in cabac_enc, OBS 287 shapes against 287
    GDS: merged library has 227 cells, top cells cabac_enc cabac_enc_compact cabac_enc_se128
    LIBRARY PASS
    build/layout/results/asap7/cabac_enc/rev1/6_final.gds: OK

- Every own check and every hand-off read-back passed on each of the five layouts. The derivative's lock check
  passed all three items, its limits file among them.
- The library check found 193 cells in two or more blocks, all equal layer by layer, and 6, 19 and 6 cells of
  one block only (850 MHz, compact, 128-record).
- The derivative's trial routed all 2,448 instance pins with 85,838 um of wire and no marker of the router, the
  same DEF as the full-size trial's but for the cell name. OpenROAD's check reported the same 3 markers, which
  stand in ``signoff/pending`` as for the full-size trial. Its faults test failed the check on each faulty input.
- ``make base-unchanged`` passed all 12 files: the three base layouts' netlist, DEF and GDS against release 1.6's
  and revision 1's against its release 1.7 build with the GDS dates zeroed (``a9f6b9d7...``). Revision 1's
  mask-change report again found V1, M2, V2, M3, V3 and M4 alone.
- ``runs/signoff.csv`` gained the 20 rows of ``cabac_enc_se128``, and the other rows came out unchanged.
- The derivative's sign-off ran alone at five threads once the first three grades had finished, which took the
  run from 119 minutes (release 1.7) to 131.

Figures
-------

==========================================  ====================  ====================
Figure                                      850 MHz               128-record
==========================================  ====================  ====================
setup at SS: func and func_sw_off, shift    +54.8 ps, +6.35 ns    +57.2 ps, +6.52 ns
hold at FF, at SS (every mode)              +12.1 ps, +31.2 ps    +13.3 ps, +31.5 ps
cell area, cell power in sign-off           9,342.5 um2, 8.74 mW  9,316.8 um2, 8.63 mW
SRAM power in sign-off                      15.23 mW              16.83 mW
idle and workload power at TT               0.92, 11.01 mW        0.89, 10.88 mW
idle to full load                           8.39%                 8.16%
drop at 1x: VDD, VDD_SW, VSS                0.72, 0.80, 0.91%     0.73, 0.83, 0.93%
utilization: start, placed, routed          52.9, 54.7, 57.1%     53.7, 55.4, 57.8%
placed cells, hold buffers, spare cells     61,141, 5,455, 720    60,618, 5,929, 720
SLVT: synthesized, routed                   7.7%, 0.9%            7.9%, 1.2%
flop skew at SS, FF (clock report)          39.9, 20.1 ps         39.9, 21.4 ps
clock pins: ``ctl_clk`` later, earlier      74.5, 30.6 ps         61.3, 35.7 ps
models: optimistic, pessimistic             0.07, 22.4 ps         0.41, 17.9 ps
QP latency at the controller                8 cycles              8 cycles
scan chains, flops                          16, 12,247            16, 12,255
==========================================  ====================  ====================

Every figure of the 128-record column comes from this run: the sign-off report for setup, hold, area, power,
SRAM power and drop, and the own checks for the rest. The 850 MHz column is the release 1.7 figures, which this
run reproduced with the same files. The derivative's drop rises by 0.01 to 0.03 points on each rail for its
1.6 mW more of SRAM power, far inside the 2.4% limit. Its SRAM power reads 16.83 mW in sign-off, the
specification's 16.8 mW.

Not run, and open
-----------------

- The capacity test stalls engine 0 only and compares engines 0 and 1. Engines 2 and 3 stay powered down in it,
  and it runs on the RTL alone.
- The derivative's flow has two settings of its own: input port buffers within 40 um of their pins and routed
  hold repaired to 15 ps. The base layouts keep their release 1.6 files and so neither setting.
- One timing view of the layout with moved port buffers read the earlier layout's figures, and the cause was not
  found (run record 128-record derivative: measure first). Every figure here comes from sign-off or from the
  release run's own views.
- The derivative's timing models are not compared with an earlier release's, since there is none. The
  read-back checks them against its own flat timing.
- The trials' merged GDS, the three OpenROAD markers of the derivative's trial and the other carried items are
  as in release 1.7 (README, What is open).
