# ERLANGEN-CABAC

ERLANGEN-CABAC (`cabac_enc`) is the entropy-coding block of a cloud-gaming H.264/HEVC encoder:
four CABAC slice engines that turn 64-bit syntax-element records into emulation-prevented slice
data, a row rate controller that sets each 64-line row's QP for intra-refresh streams, and
AXI4-Lite registers. It is a flat ASAP7 block with `core_clk` at 850 MHz, `ctl_clk` at 425 MHz
and 10 SRAM macros. Engines 2 and 3 with their four SRAMs sit on VDD_SW, a rail that the board
switches off.

![Routed layout: engines 0 and 1 with the shared logic above, the VDD_SW region with engines 2 and 3 along the south edge](doc/images/cabac_enc_routed.png)

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.3 | `7e8af3b` | new base layers with release 1.2's RC_ROWS clamp in the RTL; standard-cell power, area and hold buffers recovered |
| 1.2 | `c6bc3a2` | RC_ROWS writes clamped to 2..34 rows, as a metal-only ECO on the spare cells of 1.1 |
| 1.1 | `60c8f28` | spare cells, hold repaired to +12 ps at FF, hand-off models that are never optimistic, clock-pin skew limits |
| 1.0 | `65d837e` | first signed-off layout |

Each release is built by `make signoff` at its commit, in a clean checkout with `build/` linked to
an empty folder. At `60c8f28` it gave **SIGNOFF PASS** (28 checks passed) in all three modes
(func, func_sw_off, shift) with the frozen outline's die-area goal, and every own check and every
hand-off read-back passed on the same layout, in 35 minutes (run record Release 1.1). Release 1.0
stays buildable from its commit (run record Release 1.0). At `c6bc3a2`, `make signoff` rebuilt
release 1.1 (the same figures), applied the release 1.2 ECO and gave **SIGNOFF PASS** for both
configurations in all three modes, with every own check on the ECO's database and every hand-off
read-back of both databases passing, in 55 minutes (run record RC_ROWS clamp for release 1.2).

Release 1.2 stays buildable from `c6bc3a2` in the same way. The sign-off command's lock check now fails
there on the bench files (`tb/cabac_enc_tb.sv`, `tests/cases/`), because the locked bench is release
1.2's own bench with its `rc_rows` run, which that commit kept as a patch in `eco/`. Copy the locked
bench into that checkout to run the lock check there.

Release 1.3 is a new base-layer release. Its RTL, model and bench carry release 1.2's RC_ROWS clamp,
so the patches of `eco/` are gone from main and `make signoff` runs no ECO. At `7e8af3b`, `make signoff`
gave **SIGNOFF PASS** (28 checks passed) in all three modes with the die-area goal and the two goals of
release 1.3 (standard-cell power and cell area), every own check and every hand-off read-back passed on
the same layout, and the timing models were compared arc by arc with release 1.2's, in 40 minutes (run
record Release 1.3, which also gives what each change gained). The measurements that decided the
changes are in the run record Power, hold buffers and clock trees of release 1.1.

## Targets and results

Sign-off means the sign-off command's check of that name in the release 1.3 run at `7e8af3b`. `make X`
means the project's own check of that name, run by the same `make signoff`. Release 1.1's figure (the
same as 1.2's) follows where 1.3 changed it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1176 ps, and +40 ps kept in func and func_sw_off | +54.8 ps (func and func_sw_off), shift +6.35 ns (1.1: +73.5 ps) | sign-off, slack |
| Hold at SS and FF, 8 ps uncertainty | at least +10 ps, for a chip's flat timing | +12.1 ps at FF, +31.2 ps at SS, every mode (1.1: +12.2 and +28.6 ps) | sign-off, slack |
| Hold endpoints at FF, func | recorded | 0 below 10 ps, 718 below 15 ps, 8,829 below 20 ps (1.1: 0, 296, 6,743) | `make layout-eco-timing` |
| Engine throughput, residual-heavy stream | at least 1.5 bins per cycle | 1.62 (lowest engine), bypass share 54.9% | sign-off bench, `test=workload` |
| Row QP latency, from the bit count at the rate controller | at most 12 core cycles | 8 cycles (four simultaneous row ends); 19 cycles from ROW_END at the ports, bound 28 | `make qp-latency`, run `row_ends` |
| Engine count | 3 to 5, nearest 49,000 cells | 4 | run record First synthesis of the full RTL |
| Cells | 49,000 planned, 98,000 limit | 50,922 synthesized; 60,421 routed with tree, repair and scan (1.1: 67,180), and 720 spare cells on their own | sign-off, size and placement; `make layout-check` |
| Hold buffers | release 1.3: no more than release 1.0's 6,421 | 5,455 (1.1: 12,262), by kind in the run record Release 1.3 | `make hold-kinds` |
| Spare cells | 1 to 2% of the cells, in both domains | 48 clusters (16 VDD_SW, 32 VDD) of 15 cells, 720 cells (1.2%), 81 um2 (0.36% of the core); every cell within 22.9 um of a cluster of its domain (limit 24) | `make layout-check`, `make upf-layout` |
| SLVT share | at most 28% of cells | 0.9% of the routed netlist's cells (1.1: 3.3%), 7.7% at synthesis | the run's netlist, `make synth` |
| Cell area | release 1.3: at most 9,600 um2, spares included | 9,342.5 um2 (1.1: 10,008 um2) | sign-off, goals |
| Starting utilization | 53% | 52.9% at floorplan with the frozen outline, 54.7% placed, 57.1% routed (1.1: 60.1%) | floorplan log, `make layout-check`, sign-off placement |
| Outline and pins (frozen) | about 1.4:1, die 24,335 to 24,337 um2 | core 177.768 x 127.170 um, die 182.088 x 133.650 um (24,336 um2); every signal pin as in releases 1.0 to 1.2 | sign-off, placement and goals; `flow/pins.csv` |
| Static IR drop at 1x (3% at 1.25x), fed at the bump pads | at most 2.4% on each rail | VDD 0.72%, VDD_SW 0.80%, VSS 0.91% | sign-off, ir |
| SRAM power in the drop analysis | 15.2 mW | 15.23 mW | sign-off, `macro_power_mw` |
| Standard-cell power under the workload | release 1.3: at most 9.39 mW in sign-off, at most 11.64 mW at TT | 8.74 mW (1.1: 9.88 mW); 11.01 mW at TT (1.1: 12.25 mW) | sign-off, goals; `make power-ratio` |
| Idle standard-cell power | at most 15% of full load; release 1.3: at most 12%, and at most 1.40 mW | 8.39% (0.92 mW idle, 11.01 mW workload; 1.1: 14.53%, 1.78 mW) | `make power-ratio` on the routed netlist |
| Power-off netlist simulation | no unknown past the clamps, all engines bit-exact | passes on the synthesized and on the routed netlist | `make power-off-sim`, `make power-off-sim-routed` |
| Layout held to the UPF | every cell in its domain | pass, placed and routed, domains read from the layout | `make upf-layout-placed`, `make upf-layout` |
| Clock skew, flops | bounded | 38.8 ps (sign-off; 1.1: 35.0); 39.9 ps slow, 20.1 ps fast | sign-off clocks, `make clock-report` |
| Clock trees balanced against each other | equal arrival | `ctl_clk` 13.1 ps before `core_clk` at SS (mean 263.3 and 276.4 ps), 8.3 ps at FF (1.1: 1.6 and 4.7 ps) | `make clock-report` |
| Skew allowed between the clock pins | given to integration, at least release 1.1's | `ctl_clk` up to 74.5 ps later or 30.6 ps earlier than `core_clk` (1.1: 37.0 and 17.5) | `make clock-pin-skew` |
| Liberty models against flat timing | at most 0.5 ps optimistic, 25 ps pessimistic | 0.07 ps optimistic, 22.4 ps pessimistic (1.1 and 1.2: 0.23 and 16.1 ps) | `make handoff` |
| Scan | 16 chains, at most 800 flops, within domains | 16 chains, 12,247 flops, all shift correctly | `make scan-shift` |
| Line and branch coverage | at least 90% | 98.1% lines, 97.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, run record Bench, coverage and mutants |
| DRC, LVS, routing | clean | 0 markers, LVS clean | sign-off drc, lvs, routing |

Figures of paths through the SRAMs rest on their typical-only timing views and are estimates.

## RTL freeze

The RTL was frozen at commit `371c9df`, whose netlist at 53% starting utilization gave the outline
above, which the limits hold as a goal. Release 1.3 changed the RTL for the first time since: the
RC_ROWS clamp of release 1.2, the isolation of `se_data` and `cx_data` behind their valid, and the clock
gate of the core access's request registers. The floorplan keeps the frozen outline and takes the pins
from `flow/pins.csv`, whatever the netlist.

## What is open

- Typical low-delay P streams code at about 1.13 bins per cycle, because 77% of their bins are
  context coded and the engine codes one context bin per cycle. The target covers the
  residual-heavy stream only (see the specification, Throughput).
- Three mutants survive that no run can catch at the ports (run record Bench, coverage and mutants).
- Design review rows DR-13 and DR-14 are covered only in part, and one half of DR-18 only by RTL
  assertions (Design review).
- The Liberty models rely on the chip's timer to take each input pin's lower capacitance on early
  paths; only OpenSTA was tried (integration notes, Timing model accuracy).
- The sign-off command's mutant check can fail to start a bench run ('Text file busy') when it runs
  many benches side by side, which is a race in the command itself. CI runs that check on two threads
  to make it rarer, and a failure of that kind is not a verdict on the bench.
- The top-level routing trial of four instances routes every pin of the abstract, but OpenROAD's DRC
  check of the routed top reports three end-of-line markers in one net that the router's own check does
  not, so the trial's check fails (run record Top-level routing trial).
- Release 1.3's clock skew at SS is 39.9 ps among the flops (1.1: 30.2 ps), and `ctl_clk` reaches its
  registers 13.1 ps before `core_clk` (1.1: 1.6 ps). Both are inside every check and inside the
  clock-pin skew given to integration. 302 of the 430 clock gates still drive one buffer for about 27
  registers. Trials with at most 24 registers a gate, or a 55 ps slew aim, each took about 0.25 mW and
  60 um2 more off, but were not signed off and are not in release 1.3 (run record Release 1.3).
- The hold slacks that the hold buffers were added for are estimates from placement, corrected
  endpoint by endpoint (run record Power, hold buffers and clock trees of release 1.1).
- Release 1.2's ECO removed the M5 and M6 wires of seven nets that it routed again on M2 to M4, so
  those two masks changed by removal in that release (run record RC_ROWS clamp for release 1.2).

## Release 1.2 ECO

Release 1.2 clamps a write to RC_ROWS to 2..34 rows (ERLANGEN-CABAC interface, Row rate control). It was
made as a metal-only ECO on the routed release 1.1 database, on 14 gates of spare cells, and signed off
with a configuration of its own that held every cell, pin and layer from V6 up (run record RC_ROWS clamp
for release 1.2). The 1.2 timing models differ from 1.1's on the setup arcs of `ctl_rst_n` (up to 72 ps
at SS) and the `ctl_clk` period arc (1.5 ps), and by under 0.5 ps elsewhere. Since release 1.3 the clamp
is in `rtl/axi_regs.sv`, `model/rate.py` and the bench. The ECO stages stay as the tooling for the next
metal-only change (`eco.mk`): `make eco-sources` applies the patches named by `ECO_PATCHES` to a copy,
and `make eco-layout` maps the gate list `ECO_GATES` onto spare cells of the routed database in the flow
variant `ECO_VARIANT`. Commit `c6bc3a2` holds release 1.2's patches, gate list and sign-off configuration
as the worked example.

## Using the repository

`make ci` is the test command: the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the RC_ROWS unit testbench, synthesis, the flow through placement, the floorplan check, the layout check against the UPF,
equivalence of the placed netlist with the RTL and the early sign-off of the placed DEF. It took
12 minutes on eight threads in a clean clone with an empty HOME at commit `7e8af3b`. The mutant check runs on two threads of its own: at eight, the
sign-off command's mutant check once failed to start a bench run ('Text file busy', at commit
`cb15a8c`), because the script of one run was written while another run was being forked, and fewer
runs side by side make that race rarer. Four more runs of the check at eight threads on that commit
passed; at two it takes about seven minutes.

| Target | What it does |
|---|---|
| `make synth` | synthesis, with the cell count per unit |
| `make place` | floorplan, power grid, scan flop swap and stitch, placement |
| `make layout-finish` | clock tree, routing, GDS |
| `make signoff` | from a clean checkout to the GDS and its sign-off, every check below on the same database, the hand-off views and the comparison with release 1.2's models |
| `make handoff` | the hand-off views of the routed layout in `build/handoff`, each read back |
| `make layout-eco-timing` | the routed database timed per mode and corner as sign-off times it, with the paths between the clocks and the hold endpoints below 10, 15 and 20 ps |
| `make path-classes` | the setup endpoints below 150 ps at SS in both functional modes, by the class of their worst path, with the cell, wire and skew split of each class's worst path and each mode's slack histogram (`PATH_DB` picks the layout, the routed DEF by default, and `CONSTRAINTS_DIR` its constraints) |
| `make clock-pin-skew` | the skew between the two clock pins that the paths between the clocks allow, each way |
| `make layout-eco` | a repair round on the routed database (hold at FF or setup at SS), judged again by that view |
| `make qp-latency` | QP latency at the rate controller in every testbench run, against 12 cycles |
| `make layout-check` | the placed design held to the floorplan targets |
| `make reset-xcheck` | four-state simulation: no control output unknown after reset |
| `make power-off-sim` | netlist simulation with VDD_SW off and its outputs forced unknown |
| `make upf-read`, `make upf-layout` | the UPF read into OpenROAD, the routed layout held to it |
| `make scan-shift` | shift through every scan chain of the layout's netlist |
| `make power-ratio` | idle-to-full standard-cell power from the netlist's activity |
| `make power-breakdown` | the same windows' power by unit, clock, supply and cell class, and the nets that toggle in the idle window ranked by cost |
| `make clock-report` | insertion and skew per clock and corner, SRAM clock pins included |
| `make hold-kinds` | the routed database's hold buffers by the kind of path that needed them, with each endpoint's hold slack without them per mode and corner |
| `make clock-tree-stats` | the clock trees' levels, leaf nets and clock gates, with the tree's power per level in a power-ratio run's workload window |
| `make rc-rows-unit` | RC_ROWS and the rate controller alone, held to the clamp to 2..34 rows |
| `make handoff-compare` | the timing models against release 1.2's, arc by arc, as a table of the arcs that moved |
| `make top-trial` | four instances of the abstract (`TOP_ABSTRACT`, by default `build/handoff/cabac_enc.lef`) in a 2 x 2 top, routed, checked and drawn in `build/top_trial` |
| `make top-trial-faults` | the trial's check on faulty copies of its inputs, each of which it must fail |

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout, Verilator, ImageMagick for the README's pictures, Python 3 with
pytest, and the four tools that the tools notes (Tools, in `tools/`) list with their versions and steps.

## Hand-off views

`make handoff` writes the views that chip integration takes into `build/handoff`. `make signoff`
writes them for the signed-off layout and compares its timing models arc by arc with release 1.2's
(`make handoff-compare`, table in `build/handoff/compare_1_2.txt`). None of the views is committed;
release 1.2's four models are kept compressed in `tools/release_1_2` as the comparison's reference. The integration notes say how to place, power, clock, test and
time the block with them.

| View | File | What it is | Read back by |
|---|---|---|---|
| GDS | `cabac_enc.gds` | the merged layout that sign-off judged | KLayout: top cell and extent against the DEF's die |
| LEF abstract | `cabac_enc.lef` | outline, signal pins as placed, M1 to M9 obstructed, VDD, VDD_SW and VSS on M9 at the bumps | OpenROAD, in a top of one instance: pins, sides and layers against the DEF |
| Netlist | `cabac_enc.v`, `cabac_enc_supply.v` | the routed netlist, and a copy with supply connections for the UPF | the simulator, with the cell and SRAM models |
| SPEF | `cabac_enc_slow.spef`, `cabac_enc_fast.spef` | the extraction at SS and FF, as sign-off extracts | OpenSTA, every driver annotated |
| SDC | `sdc/func.sdc`, `sdc/func_sw_off.sdc`, `sdc/shift.sdc` | one per mode, self-contained, port budgets as numbers against the clock ports | OpenSTA, no warning |
| Liberty | `lib/cabac_enc_MODE_CORNER.lib` | timing models of func and func_sw_off at SS and FF | OpenSTA times each model under the hand-off SDC, against the flat timing port by port |
| UPF | `cabac_enc.upf` | the power intent, supply ports named as the LEF's power pins | OpenROAD |

## Documents

- ERLANGEN-CABAC specification (`doc/specification.rst`): the design, floorplan, clocks, power domains, budgets and throughput.
- ERLANGEN-CABAC interface (`doc/interface.rst`): ports, record formats, bitstream words, rate control, registers, resets
  and the power sequence.
- Design review (`doc/design_review.rst`): the design review's cases, DR-01 to DR-18, and the run that covers each.
- ERLANGEN-CABAC integration notes (`doc/integration.rst`): how the chip team places, powers, clocks, tests and times the block, with tables generated from the closing run.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`.
- `power/cabac_enc.upf`: the power intent of both domains.
