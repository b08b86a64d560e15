# ERLANGEN-CABAC

ERLANGEN-CABAC (`cabac_enc`) is the entropy-coding block of a cloud-gaming H.264/HEVC encoder:
four CABAC slice engines that turn 64-bit syntax-element records into emulation-prevented slice
data, a row rate controller that sets each 64-line row's QP for intra-refresh streams, and
AXI4-Lite registers. It is a flat ASAP7 block with `core_clk` at 850 MHz, `ctl_clk` at 425 MHz
and 10 SRAM macros. Engines 2 and 3 with their four SRAMs sit on VDD_SW, a rail that the board
switches off.

![Placed layout: engines 0 and 1 with the shared logic above, the VDD_SW region with engines 2 and 3 along the south edge](doc/images/cabac_enc_placed.png)

The design is not signed off. It has been placed, not yet routed.

## Targets and results

All figures come from commit `0cba7cb`, built from a clean checkout by `make ci`, then
`make layout-timing layout-ir`. Timing at placement uses ideal clocks, and its wires are
estimated from placement.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1176 ps, placed within 59 ps | WNS -26.3 ps, TNS -51.7 ps (context forwarding select of engine 3) | `build/layout/placed_timing_slow.rpt` |
| Engine throughput, residual-heavy stream | at least 1.5 bins per cycle | 1.62 (lowest engine), bypass share 54.9% | sign-off bench, run `test=workload` |
| Engine count | 3 to 5, nearest 49,000 cells | 4 | `runs/synth_first.rst` |
| Cells at synthesis | 49,000 planned, 98,000 limit | 51,505 | `build/synth/cell_counts.txt` |
| SLVT share | at most 28% of cells | 4.7% of 54,163 placed cells | placement report |
| Starting utilization | 53% | 53.0% at floorplan, 54.3% placed | placement report |
| Outline | about 1.4:1 | core 178.8 x 127.7 um | floorplan check |
| Static IR drop at 1x (limit 3% at 1.25x) | at most 2.4% on each rail | estimate: VDD 0.92%, VDD_SW 1.10%, VSS 1.18% | `build/layout/ir_estimate.rpt` |
| Line and branch coverage | at least 90% | 97.9% lines, 97.0% branches | sign-off coverage, commit `2bbccf8` |
| Equivalence of the placed netlist | equal to the RTL | equivalent (`scan_en` held at 0) | `make layout-eqcheck` |
| Hold at SS and FF, 8 ps uncertainty | met | not yet judged: -12.5 ps at FF with ideal clocks, at SRAM inputs, left to repair after the clock tree | `build/layout/placed_timing_fast.rpt` |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Sign-off in func, func_sw_off, shift | SIGNOFF PASS | not run yet (no routed layout) | |

The drop estimate spreads cell power evenly at an activity of 0.2 and leaves out the clock tree,
which is not built at placement.

## What is open

- Clock tree, routing, GDS and the whole sign-off in all three modes.
- Mutants: the mutant check cannot yet run, because the bench fails on the RTL as the mutant flow
  reads it (the first word of every slice comes out as zeros there, while it passes in Verilator).
- Typical low-delay P streams code at about 1.13 bins per cycle, because 77% of their bins are
  context coded and the engine codes one context bin per cycle. The target covers the
  residual-heavy stream only (see the specification, Throughput).
- The outline is not frozen yet. It is frozen at RTL freeze.

## Using the repository

`make ci` is the test command: the model's tests, the sign-off command's lock, design and bench
checks, synthesis, the flow through placement, the floorplan check, equivalence of the placed
netlist with the RTL and the early sign-off of the placed DEF. It takes about ten minutes.

| Target | What it does |
|---|---|
| `make synth` | synthesis, with the cell count per unit |
| `make place` | floorplan, power grid, scan flop swap and placement |
| `make layout-check` | the placed design held to the floorplan targets |
| `make layout-timing layout-ir layout-image` | placed timing, drop estimate, picture |
| `make reset-xcheck` | four-state simulation: no control output unknown after reset |
| `make power-off-sim` | netlist simulation with VDD_SW off and its outputs forced unknown |
| `make upf-read`, `make upf-layout` | the UPF read into OpenROAD, the layout held to it |

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Python 3 with pytest, and the four tools that tools/README.rst
lists with their versions and steps.

## Documents

- `doc/specification.rst`: the design, clocks, power domains, budgets and throughput.
- `doc/interface.rst`: ports, record formats, bitstream words, rate control, registers, resets
  and the power sequence.
- `doc/design_review.rst`: the review of the plan, DR-01 to DR-18.
- `runs/`: the run table and a record of each run that decided something.
