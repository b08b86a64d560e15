# ERLANGEN-CABAC

ERLANGEN-CABAC (`cabac_enc`) is the entropy-coding block of a cloud-gaming H.264/HEVC encoder:
four CABAC slice engines that turn 64-bit syntax-element records into emulation-prevented slice
data, a row rate controller that sets each 64-line row's QP for intra-refresh streams, and
AXI4-Lite registers. It is a flat ASAP7 block with `core_clk` at 850 MHz, `ctl_clk` at 425 MHz
and 10 SRAM macros. Engines 2 and 3 with their four SRAMs sit on VDD_SW, a rail that the board
switches off.

![Routed layout: engines 0 and 1 with the shared logic above, the VDD_SW region with engines 2 and 3 along the south edge](doc/images/cabac_enc_routed.png)

The routed layout passes the sign-off command in all three modes (func, func_sw_off, shift):
`signoff run signoff/cabac_enc.toml` gave **SIGNOFF PASS**, 28 checks passed, on the layout built
from commit `371c9df`'s RTL with the flow of commit `e628d87` (whose clock tree hook lost one
unused variable after that run). The project's own checks below pass on the same layout, except the power-off
simulation of the routed netlist (see What is open).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1176 ps | +20.9 ps (func and func_sw_off), shift +6.55 ns | sign-off, slack |
| Hold at SS and FF, 8 ps uncertainty | met | +4.6 ps at FF, +9.3 ps at SS, every mode | sign-off, slack |
| Engine throughput, residual-heavy stream | at least 1.5 bins per cycle | 1.62 (lowest engine), bypass share 54.9% | sign-off bench, `test=workload` |
| Engine count | 3 to 5, nearest 49,000 cells | 4 | `runs/synth_first.rst` |
| Cells | 49,000 planned, 98,000 limit | 50,882 synthesized, 60,879 placed with tree, repair and scan | sign-off, size and placement |
| SLVT share | at most 28% of cells | 3.4% of the routed netlist's cells, 7.7% at synthesis | `runs/layout_signoff.rst`, `make synth` |
| Starting utilization | 53% | 53.0% at floorplan, 57.4% routed | floorplan log, sign-off placement |
| Outline (frozen) | about 1.4:1 | core 177.8 x 127.2 um (22,607 um2), die 182.1 x 133.7 um (24,336 um2) | sign-off placement |
| Static IR drop at 1x (3% at 1.25x), fed at the bump pads | at most 2.4% on each rail | VDD 0.73%, VDD_SW 0.80%, VSS 0.93% | sign-off, ir |
| SRAM power in the drop analysis | 15.2 mW | 15.23 mW | sign-off, `macro_power_mw` |
| Power-off netlist simulation | no unknown past the clamps, all engines bit-exact | passes on the synthesized netlist; stops on 5 nets of the routed one | `make power-off-sim`, `make power-off-sim-routed` |
| Idle standard-cell power | at most 15% of full load | 14.10% (1.68 mW idle, 11.91 mW workload) | `make power-ratio` on the routed netlist |
| Clock skew, flops | bounded | 31.9 ps (sign-off); 33.0 ps slow, 24.0 ps fast | sign-off clocks, `make clock-report` |
| Clock insertion, SRAM clock pins included | balanced trees | core 265.5 ps, ctl 286.3 ps mean at slow (+20.8 ps); SRAM pins 223 to 324 ps | `make clock-report` |
| Scan | 16 chains, at most 800 flops, within domains | 16 chains of 557 to 792 flops, all shift correctly | `make scan-shift` |
| Line and branch coverage | at least 90% | 98.1% lines, 97.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, `runs/bench_mutants.rst` |
| DRC, LVS, routing | clean | 0 markers, LVS clean | sign-off drc, lvs, routing |

Figures of paths through the SRAMs rest on their typical-only timing views and are estimates.

At placement, before the clock tree, the CI build of commit `0cba7cb` (`make ci`, then
`make layout-timing layout-ir`) gave setup WNS -26.3 ps at SS with ideal clocks (within the 59 ps
allowed there), 51,505 cells at synthesis with four engines, SLVT 4.7% of the placed cells,
utilization 54.3%, and a static drop estimate on the placed grid of 0.92% (VDD), 1.10% (VDD_SW)
and 1.18% (VSS), fed at the bump pads.

## RTL freeze

The RTL is frozen at commit `371c9df`. The last change removed the SE FIFO's second port register,
so that the switched domain's flops fit six scan chains of at most 800 (16 chains in all). At 53%
starting utilization the frozen RTL gives the outline above: core 177.768 x 127.170 um
(22,607 um2) inside a die of 182.088 x 133.650 um (24,336 um2).

## What is open

- The power-off netlist simulation passes on the synthesized netlist (engines 0 and 1 bit-exact
  with VDD_SW off, engines 2 and 3 after power-up and context re-init, no unknown past the
  clamps). On the routed netlist it stops on five nets (`signoff/pending`): repair resized four
  clamp cells away from the UPF's clamp cell, and placed one always-on inverter (`rebuffer390`)
  just outside the VDD_SW region on an engine-2 net that feeds only engine-2 cells. The layout
  check against the UPF finds switched cells by name and did not see that inverter. The flow
  must keep repair off the clamps and keep buffers of switched nets inside the region; the
  layout has not been rebuilt since.
- Typical low-delay P streams code at about 1.13 bins per cycle, because 77% of their bins are
  context coded and the engine codes one context bin per cycle. The target covers the
  residual-heavy stream only (see the specification, Throughput).
- Three mutants survive that no run can catch at the ports (`runs/bench_mutants.rst`).
- The scripted ECO stage works but its timing view does not yet match sign-off's; no ECO was
  needed.
- The hand-off views (LEF, Liberty, SPEF, SDC) are not yet built by the Makefile.

## Using the repository

`make ci` is the test command: the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis, the flow through placement, the floorplan check,
equivalence of the placed netlist with the RTL and the early sign-off of the placed DEF. It takes
about 20 minutes on eight threads.

| Target | What it does |
|---|---|
| `make synth` | synthesis, with the cell count per unit |
| `make place` | floorplan, power grid, scan flop swap and stitch, placement |
| `make layout-finish` | clock tree, routing, GDS |
| `make signoff` | from a clean checkout to GDS, the sign-off command and every check below |
| `make layout-check` | the placed design held to the floorplan targets |
| `make reset-xcheck` | four-state simulation: no control output unknown after reset |
| `make power-off-sim` | netlist simulation with VDD_SW off and its outputs forced unknown |
| `make upf-read`, `make upf-layout` | the UPF read into OpenROAD, the layout held to it |
| `make scan-shift` | shift through every scan chain of the layout's netlist |
| `make power-ratio` | idle-to-full standard-cell power from the netlist's activity |
| `make clock-report` | insertion and skew per clock and corner, SRAM clock pins included |

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout, Verilator, ImageMagick for the README's pictures, Python 3 with
pytest, and the four tools that tools/README.rst lists with their versions and steps.

## Documents

- `doc/specification.rst`: the design, floorplan, clocks, power domains, budgets and throughput.
- `doc/interface.rst`: ports, record formats, bitstream words, rate control, registers, resets
  and the power sequence.
- `doc/design_review.rst`: the review of the plan, DR-01 to DR-18.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`.
- `power/cabac_enc.upf`: the power intent of both domains.
