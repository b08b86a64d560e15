# ERLANGEN-CABAC

ERLANGEN-CABAC (`cabac_enc`) is the entropy-coding block of a cloud-gaming H.264/HEVC encoder: four CABAC slice
engines that turn 64-bit syntax-element records into emulation-prevented slice data, a row rate controller that
sets each 64-line row's QP for intra-refresh streams, and AXI4-Lite registers. It is a flat ASAP7 block with
`core_clk` at 850 MHz, `ctl_clk` at 425 MHz and 10 SRAM macros, and in a 1.0 GHz speed grade (`ctl_clk` at 500
MHz) in the same outline ([layout](doc/images/cabac_enc_1ghz_routed.png)). A compact derivative,
`cabac_enc_compact`, is the 850 MHz block in a 171.990 x 121.770 um die for a 172 x 122 um slot, with the same
edges and regions ([layout](doc/images/cabac_enc_compact_routed.png)). Engines 2 and 3 with their four SRAMs sit
on VDD_SW, a rail that the board switches off. Revision 1 of the 850 MHz grade is its first metal revision: one
spare cell wired on M1 to M4 makes ID bits [7:4] read 1 ([before](doc/images/cabac_enc_rev1_base.png) and
[after](doc/images/cabac_enc_rev1_eco.png)).

<img src="doc/images/cabac_enc_routed.png" width="400" alt="Routed layout of the 850 MHz grade: engines 0 and 1 with the shared logic above, the VDD_SW region with engines 2 and 3 along the south edge">

## Targets and results

The figures come from the release 1.7 run at commit `87d1ca7` (run record Release 1.7), which gave each base
layout the same figures as the release 1.5 and 1.6 runs. Sign-off names the sign-off command's check and `make X`
the own check in that run. Both grades' figures are release 1.4's, and at 850 MHz release 1.3's. Release 1.1's
figure (the same as 1.2's) follows where 1.3 changed it. Revision 1 (850 MHz rev. 1) is signed off with its own
configuration, `cabac_enc_rev1`, on the same limits.

| Target | Specification | 850 MHz | 850 MHz rev. 1 | 1.0 GHz | Compact | Run |
|---|---|---|---|---|---|---|
| Clock period of `core_clk` | 1176 ps; 1.0 GHz grade 1000 ps; compact 1176 ps | 1.176 ns | 1.176 ns | 1.000 ns | 1.176 ns | sign-off, sdc and goals |
| Setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | +40 ps kept at 850 MHz and in the compact derivative, +25 ps at 1.0 GHz, func and func_sw_off | +54.8 ps, shift +6.35 ns (1.1: +73.5 ps) | +54.8 ps, shift +6.35 ns | +54.7 ps, shift +6.49 ns | +70.4 ps, shift +6.42 ns | sign-off, slack |
| Hold at SS and FF, 8 ps uncertainty | at least +10 ps, for a chip's flat timing | +12.1 ps at FF, +31.2 ps at SS, every mode (1.1: +12.2 and +28.6 ps) | +12.1 ps at FF, +31.2 ps at SS, every mode | +11.7 ps at FF, +29.4 ps at SS, every mode | +13.5 ps at FF, +26.7 ps at SS, every mode | sign-off, slack |
| Hold endpoints at FF, func | recorded | 0 below 10 ps, 718 below 15 ps, 8,829 below 20 ps (1.1: 0, 296, 6,743) | 0, 718, 8,829 | 0, 608, 8,964 | 0, 565, 8,817 | `make layout-eco-timing` |
| Engine throughput, residual-heavy stream | at least 1.5 bins per cycle | 1.62 (lowest engine), bypass share 54.9% | 1.62 (the patched bench) | the same (one RTL) | the same (one RTL) | sign-off bench, `test=workload` |
| Row QP latency, from the bit count at the rate controller | at most 12 core cycles | 8 cycles (four simultaneous row ends); 19 cycles from ROW_END at the ports, bound 28 | 8 cycles (the patched copy) | 8 cycles | 8 cycles | `make qp-latency`, run `row_ends` |
| Engine count | 3 to 5, nearest 49,000 cells | 4 | 4 | 4 | 4 | run record First synthesis of the full RTL |
| Cells | 49,000 planned, 98,000 limit | 50,922 synthesized; 61,141 placed, 720 spare cells among them (1.1: 67,180) | 50,909 synthesized from the patched RTL; the base's 61,141 placed cells, 718 of them still spare | 51,772 synthesized; 60,560 placed | 50,922 synthesized (the 850 MHz netlist); 60,460 placed | sign-off, size and placement; `make layout-check` |
| Hold buffers | release 1.3: no more than release 1.0's 6,421 | 5,455 (1.1: 12,262), by kind in the run record Release 1.3 | the base's 5,455 | 5,001, by kind in the run record Release 1.4 | 5,490, by kind in the run record Release 1.5 | `make hold-kinds` |
| Spare cells | 1 to 2% of the cells, in both domains | 48 clusters (16 VDD_SW, 32 VDD) of 15 cells, 720 cells (1.2%), 81 um2 (0.36% of the core); every cell within 22.9 um of a cluster of its domain (limit 24) | 2 used (an AO22 and the tie cell of a VDD cluster), 718 left: 478 in VDD, 240 in VDD_SW | the same clusters and cells | 48 clusters (16 VDD_SW, 32 VDD), 720 cells (1.2%), 81 um2 (0.41% of the core); every cell within 21.3 um of a cluster of its domain | `make layout-check`, `make upf-layout` |
| SLVT share | at most 28% of cells | 0.9% of the routed netlist's cells (1.1: 3.3%), 7.7% at synthesis | 0.9% routed | 6.3% routed, 10.4% at synthesis | 1.2% routed, 7.7% at synthesis | `make slvt-share`, `make synth` |
| Cell area | release 1.3 and compact: at most 9,600 um2; 1.0 GHz grade: at most 10,300 um2; spares included | 9,342.5 um2 (1.1: 10,008 um2) | 9,342.5 um2 | 9,287.2 um2 | 9,281.9 um2 | sign-off, goals |
| Starting utilization | 53%; compact about 62%, routed about 66% | 52.9% at floorplan with the frozen outline, 54.7% placed, 57.1% routed (1.1: 60.1%) | the base's | 57% routed | 60.7% at floorplan, 62.7% placed, 65.2% routed | floorplan log, `make layout-check`, sign-off placement |
| Outline and pins (frozen) | about 1.4:1, die 24,335 to 24,337 um2; compact: die at most 172.000 x 122.000 um (20,984 um2) | core 177.768 x 127.170 um, die 182.088 x 133.650 um (24,336 um2); every signal pin as in releases 1.0 to 1.2 | the base's, held by sign-off's frozen check | the same outline and pins (`flow/pins.csv`) | core 167.670 x 117.450 um, die 171.990 x 121.770 um (20,943 um2); every signal pin on its edge in its order (`flow/pins_compact.csv`) | sign-off, placement and goals; `make layout-check` |
| Static IR drop at 1x (3% at 1.25x), fed at the bump pads | at most 2.4% on each rail | VDD 0.72%, VDD_SW 0.80%, VSS 0.91% | VDD 0.72%, VDD_SW 0.80%, VSS 0.91% | VDD 0.88%, VDD_SW 0.82%, VSS 0.95%; with SRAM power scaled to 1.0 GHz at most 1.03, 0.97 and 1.11% (estimate) | VDD 0.90%, VDD_SW 1.02%, VSS 0.89%, at its own bumps | sign-off, ir; run record Release 1.4 |
| SRAM power in the drop analysis | 15.2 mW | 15.23 mW | 15.23 mW | 15.24 mW | 15.23 mW | sign-off, `macro_power_mw` |
| Standard-cell power under the workload | release 1.3 and compact: at most 9.39 mW in sign-off, at most 11.64 mW at TT; 1.0 GHz grade: at most 10.8 mW in sign-off | 8.74 mW (1.1: 9.88 mW); 11.01 mW at TT (1.1: 12.25 mW) | 8.74 mW; 11.01 mW at TT | 10.09 mW; 12.71 mW at TT | 8.59 mW; 10.83 mW at TT | sign-off, goals; `make power-ratio` |
| Idle standard-cell power | at most 15% of full load; at most 12% in both grades, and release 1.3: at most 1.40 mW | 8.39% (0.92 mW idle, 11.01 mW workload; 1.1: 14.53%, 1.78 mW) | 8.39% | 8.23% (1.05 mW idle, 12.71 mW workload) | 7.82% (0.85 mW idle, 10.83 mW workload) | `make power-ratio` on the routed netlist |
| Power-off netlist simulation | no unknown past the clamps, all engines bit-exact | passes on the synthesized and on the routed netlist | passes on both | passes on both | passes on both | `make power-off-sim`, `make power-off-sim-routed` |
| Layout held to the UPF | every cell in its domain | pass, placed and routed, domains read from the layout | pass, placed and routed | pass, placed and routed | pass, placed and routed | `make upf-layout-placed`, `make upf-layout` |
| Clock skew, flops | bounded | 38.8 ps (sign-off; 1.1: 35.0); 39.9 ps slow, 20.1 ps fast | 38.8 ps (sign-off); 39.9 ps slow, 20.1 ps fast | 50.6 ps (sign-off); 52.7 ps slow, 30.5 ps fast | 28.3 ps (sign-off); 27.9 ps slow, 22.0 ps fast | sign-off clocks, `make clock-report` |
| Clock trees balanced against each other | equal arrival | `ctl_clk` 13.1 ps before `core_clk` at SS (mean 263.3 and 276.4 ps), 8.3 ps at FF (1.1: 1.6 and 4.7 ps) | `ctl_clk` 13.1 ps before `core_clk` at SS, 8.3 ps at FF | `ctl_clk` 1.0 ps before `core_clk` at SS (mean 255.4 and 256.4 ps), 6.0 ps at FF | `ctl_clk` 12.3 ps before `core_clk` at SS (mean 275.6 and 287.9 ps), 4.2 ps at FF | `make clock-report` |
| Skew allowed between the clock pins | given to integration, at least release 1.1's 37.0 ps later and 17.5 ps earlier | `ctl_clk` up to 74.5 ps later or 30.6 ps earlier than `core_clk` | up to 74.5 ps later or 30.6 ps earlier | up to 65.3 ps later or 33.1 ps earlier | up to 64.2 ps later or 20.6 ps earlier | `make clock-pin-skew` |
| Liberty models against flat timing | at most 0.5 ps optimistic, 25 ps pessimistic | 0.07 ps optimistic, 22.4 ps pessimistic (1.1 and 1.2: 0.23 and 16.1 ps) | 0.07 ps optimistic, 22.4 ps pessimistic; every arc within 0.07 ps of release 1.6's 850 MHz models | 0.01 ps optimistic, 19.5 ps pessimistic | 0.14 ps optimistic, 16.7 ps pessimistic | `make handoff` |
| Scan | 16 chains, at most 800 flops, within domains | 16 chains, 12,247 flops, all shift correctly | 16 chains, 12,247 flops, all shift correctly | the same | the same | `make scan-shift` |
| Line and branch coverage | at least 90% | 98.1% lines, 97.3% branches | 98.1% lines, 97.3% branches (the patched copy) | the same | the same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants, run record Bench, coverage and mutants |
| DRC, LVS, routing | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs, routing |
| Top-level routing trial, 2 x 2 | every pin routed, 0 markers | routed, no overflow, router 0 markers; OpenROAD's check 3, open | the 850 MHz trial (the same LEF abstract, byte for byte) | the 850 MHz trial (the same LEF abstract, byte for byte) | routed in 172 x 122 um slots, bumps on the 50 um grid, router 0 markers; OpenROAD's check 4, open | `make top-trial` |
| GDS | byte-identical between two builds, one library for both blocks | sha256 equal in two builds | the release run's GDS carried its merge dates; with the ECO stage now setting them to zero, a second build equals it with its dates set to zero (run record Release 1.7) | sha256 equal in two builds | sha256 equal in two builds; shares the library with the 850 MHz grade | `make gds-library`, run record Release 1.6 |
| ID register | bits [7:4] hold the layout's metal revision | reads 0x4341_0004 | reads 0x4341_0014; the unpatched bench fails on its netlists at its ID reads alone | reads 0x4341_0004 | reads 0x4341_0004 | sign-off bench and gatesim, `make rev1-seen` |
| Metal-only change | no cell added, removed, resized or moved; nothing from V4 up changed; no more nets rerouted than the patch changes (4) | -- | 0 cells added, removed, resized or moved; ports, pins, pin order, outline, placement, base layers, clock tree and V4 to V9 unchanged; 4 nets rerouted, each keeping every path that still serves it | -- | -- | sign-off frozen and goals, `make eco-wiring` |
| Masks that change | reported by XOR against the base GDS | -- | V1, M2, V2, M3, V3 and M4, 0.58 um2 added or removed in all; no other layer | -- | -- | `make mask-changes` |

Figures of paths through the SRAMs rest on their typical-only timing views and are estimates.

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.7 | `87d1ca7` | revision 1 of the 850 MHz grade, a metal-only ECO that keeps every layer from V4 up and the wiring of the nets it reconnects, with ID bits [7:4] holding the metal revision; the rate controller's level limit in the interface and model; the 1.0 GHz grade's own locked limits |
| 1.6 | `892689c` | the integration package: a top-level trial of the compact derivative, the full-size trial's markers traced to OpenROAD's check, one GDS library for both blocks, GDS that rebuilds byte for byte, each layout's models compared with its own release; no layout changed |
| 1.5 | `5bb2cd0` | a compact derivative, `cabac_enc_compact`, in a 172 x 122 um slot, from the same sources; both speed grades are release 1.4's layouts |
| 1.4 | `67409b6` | a 1.0 GHz speed grade in the same footprint, from the same sources; the 850 MHz grade is release 1.3's layout |
| 1.3 | `7e8af3b` | new base layers with release 1.2's RC_ROWS clamp in the RTL; standard-cell power, area and hold buffers recovered |
| 1.2 | `c6bc3a2` | RC_ROWS writes clamped to 2..34 rows, as a metal-only ECO on the spare cells of 1.1 |
| 1.1 | `60c8f28` | spare cells, hold repaired to +12 ps at FF, hand-off models that are never optimistic, clock-pin skew limits |
| 1.0 | `65d837e` | first signed-off layout |

The [Release notes](doc/releases.rst) give each release's run, its figures and how to build it at its own commit.

## What is open

- Typical low-delay P streams code at about 1.13 bins per cycle, because 77% of their bins are context coded, and the target covers the residual-heavy stream only ([specification, Throughput](doc/specification.rst)).
- Three mutants survive that no run can catch at the ports ([run record Bench, coverage and mutants](runs/bench_mutants.rst)).
- Design review rows DR-13 and DR-14 are covered only in part, and one half of DR-18 only by RTL assertions ([Design review](doc/design_review.rst)).
- The Liberty models rely on the chip's timer to take each input pin's lower capacitance on early paths, and only OpenSTA was tried ([integration notes, Timing model accuracy](doc/integration.rst)).
- The sign-off command's mutant check can fail to start a bench run ('Text file busy'), a race in the command, and such a failure is no verdict on the bench ([Building and testing](#building-and-testing), below).
- OpenROAD's DRC check reports 3 markers in the full-size top-level trial and 4 in the compact one, which come from the windows it cuts the die into and not from the wires; the router's check reports none, and both stand in `signoff/pending` with their count ([run record Top-level routing trials, OpenROAD's markers](runs/top_trial.rst)).
- The merged GDS of the top-level trials was not run through the sign-off deck ([run record Top-level routing trials, GDS and the kit's deck](runs/top_trial.rst)).
- A column of compact derivatives mirrored in x at the 200 um pitch leaves 294 pins that the router cannot reach, so the second chip's trial keeps both columns unmirrored ([run record Top-level routing trials, Floorplan and slots](runs/top_trial.rst)).
- The 850 MHz grade's flop skew and clock balance grew in release 1.3 but stay inside every check, and 295 of its 430 clock gates still drive one buffer ([Release notes, Release 1.4](doc/releases.rst)).
- On the worst paths of six of its eight path classes the 1.0 GHz grade clocks the launch register 28 to 54 ps after the capture register, and useful skew was not tried ([Release notes, Release 1.4](doc/releases.rst)).
- The 1.0 GHz grade's drop with SRAM power scaled to its clock is a bound, not a run ([Release notes, Release 1.4](doc/releases.rst)).
- The compact derivative's routed hold repair aims at 15 ps, where both grades keep 12 ps ([Release notes, Release 1.5](doc/releases.rst)).
- The library check compares GDS geometry, instances and texts, not GDS properties or text sizes ([run record Release 1.6](runs/release_1_6.rst)).
- The hold slacks that the hold buffers were added for are placement estimates, corrected endpoint by endpoint ([run record Power, hold buffers and clock trees of release 1.1](runs/power_baseline.rst)).
- Release 1.2's ECO changed the M5 and M6 masks by removal ([Release notes, Release 1.2](doc/releases.rst)). Revision 1 keeps every layer from V4 up.
- Revision 1's gate list is bound to the base layout's net names (`ECO_BIND` in `eco.mk`), so a revision of another base layout needs its nets found again ([run record Release 1.7, The change](runs/release_1_7.rst)).
- The mask-change report cannot see inside the SRAM macros, which the GDS does not draw; it compares their placements only ([run record Release 1.7, Mask-change report](runs/release_1_7.rst)).

## Building and testing

`make ci` is the test command, and `.ci/run` calls it. For the 850 MHz grade it runs the model's tests and the GDS scripts' unit tests, the
sign-off command's lock, design, bench, coverage and mutant checks, the RC_ROWS and level-limit unit testbenches, synthesis, the
flow through placement, the floorplan check, the layout check against the UPF, equivalence of the placed netlist
with the RTL and the early sign-off of the placed DEF. For the 1 GHz grade it checks the design file, runs the
lock, design and bench checks (the bench at 1.0 ns) and synthesis and placement with the floorplan check, on six
threads beside the mutant check. For the compact derivative it checks the design file, the pin table and the lock
and design checks, and runs synthesis and placement in the slot with the floorplan check, on four threads beside
those. It took 14 minutes in a clean clone with an empty HOME at commit `7baa97f`. The mutant check runs on two
threads of its own, in about seven minutes. At eight it once failed to start a bench run ('Text file busy', at
commit `cb15a8c`), because the script of one run was written while another was being forked. Fewer runs side by
side make that race rarer, and four more runs at eight threads on that commit passed.

`GRADE` picks the layout for any target: `850mhz` (default, `build/`), `1ghz` (`build/1ghz/`) or `compact`
(`build/compact/`), each with its own design file and sign-off configuration (Release notes, Release 1.4).

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make layout-finish` | the flow in three steps: synthesis with the cell count per unit, placement with the floorplan, power grid and scan chains, and the clock tree, routing and GDS |
| `make signoff` | for each grade of `GRADES` (all three by default, `GRADES=compact` for one), a clean build to the GDS and its sign-off, with every own check on the same database, the hand-off views and the model comparison; then both top-level trials and the library check on the views just written, revision 1 on the 850 MHz base layout, and the base layouts held to release 1.6's files |
| `make handoff`, `make handoff-compare`, `make release-models` | the hand-off views in the grade's `handoff` folder, each read back, and their timing models compared arc by arc with those of the release that last changed the layout (850 MHz 1.3, 1.0 GHz 1.4, compact 1.5, kept in `tools/release_*`), which they must equal; `release-models` writes such a reference |
| `make layout-check`, `make layout-check-routed`, `make layout-congestion-image` | the placed or routed design held to the die bound, utilization band and spare counts of the grade's flow configuration, and the congestion map of a global route of the tree stage's DEF by floorplan zone |
| `make layout-eco-timing`, `make layout-eco` | the routed database timed as sign-off times it, with the hold endpoints below 10, 15 and 20 ps, and a repair round judged by that view |
| `make path-classes`, `make clock-pin-skew` | setup endpoints below 150 ps at SS by the class of their worst path (`PATH_DB` and `CONSTRAINTS_DIR` pick the layout), and the skew between the clock pins that the paths between the clocks allow |
| `make clock-report`, `make clock-tree-stats`, `make hold-kinds` | insertion and skew per clock and corner, the trees' levels, gates and power per level, and the hold buffers by the kind of path that needed them |
| `make qp-latency`, `make rc-rows-unit`, `make reset-xcheck`, `make scan-shift` | QP latency against 12 cycles in every testbench run, RC_ROWS held to the clamp to 2..34 rows, no control output unknown after reset, and shift through every scan chain |
| `make power-off-sim`, `make power-off-sim-routed`, `make upf-read`, `make upf-layout` | netlist simulation with VDD_SW off and its outputs forced unknown, the UPF read into OpenROAD, and the routed layout held to it |
| `make power-ratio`, `make power-breakdown` | idle-to-full standard-cell power, and the same windows' power by unit, clock, supply and cell class |
| `make design-json`, `make design-json-check`, `make pins-compact`, `make pins-compact-check`, `make compact-bumps` | `design_1ghz.json` and `design_compact.json` written from `design.json`, the compact derivative's pin table from `flow/pins.csv` and its bump sources from its routed layout, and the design files and pin table checked against what their scripts write |
| `make top-trial`, `make top-trial-faults`, `make top-trial-pictures` | four instances of the 850 MHz abstract (`build/top_trial`) and of the compact derivative's in the second chip's slots (`build/top_trial_compact`), each in a 2 x 2 top, routed, checked, merged into a GDS and drawn; the trials' check run on faulty copies of their inputs, each of which it must fail; the pictures copied to `doc/images` |
| `make eco-layout`, `make eco-synth`, `make signoff-rev1` | revision 1: the gate list of `eco/` mapped onto spare cells of the routed 850 MHz base database and routed in the flow variant `rev1`, the patched copy of the sources (`make eco-sources`) synthesized, and its sign-off with every own check, the kept wiring (`make eco-wiring`), the spare cells by domain (`make eco-spares`), the mask-change report (`make mask-changes`), the unpatched bench on its netlists (`make rev1-seen`) and its hand-off views in `build/rev1/handoff`, held to the base's LEF and to release 1.6's models (`make rev1-lef`, `make rev1-models`) |
| `make rc-level-unit`, `make base-unchanged`, `make eco-pictures` | the rate controller with V driven to its limit and past it against the model, the base layouts held to release 1.6's sha256, and the pictures of revision 1's change |
| `make gds-library` | the 850 MHz grade's and the compact derivative's GDS merged into one library in `build/library`, with distinct tops, common cells equal layer by layer, and distinct LEF and Liberty names |

The project needs the `signoff` command, which is the sign-off, and only its **SIGNOFF PASS** counts as signed
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator, ImageMagick for
the pictures and Python 3 with pytest. [Tools](tools/README.rst) lists the synthesis, layout, simulation and
equivalence tools with their versions and steps. The [specification](doc/specification.rst), the
[interface](doc/interface.rst) and the [integration notes](doc/integration.rst) describe the block.
