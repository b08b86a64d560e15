# ERLANGEN-CABAC

ERLANGEN-CABAC (`cabac_enc`) is the entropy-coding block of a cloud-gaming H.264/HEVC encoder: four CABAC slice
engines that turn 64-bit syntax-element records into emulation-prevented slice data, a row rate controller that
sets each 64-line row's QP for intra-refresh streams, and AXI4-Lite registers. It is a flat ASAP7 block with
`core_clk` at 850 MHz, `ctl_clk` at 425 MHz and 10 SRAM macros. Engines 2 and 3 with their four SRAMs sit on
VDD_SW, a rail that the board switches off. One RTL builds four layouts:

- the 850 MHz grade (below);
- a 1.0 GHz grade (`ctl_clk` at 500 MHz) in the same outline ([layout](doc/images/cabac_enc_1ghz_routed.png));
- `cabac_enc_compact`, the 850 MHz block in a 171.990 x 121.770 um die for a 172 x 122 um slot
  ([layout](doc/images/cabac_enc_compact_routed.png));
- `cabac_enc_se128`, the 850 MHz block with 128-record SE FIFOs on `fakeregfile_128x64` macros, for a chip
  whose stream packer can hold `bs_ready` low for longer, in the full-size outline with the same pins
  ([layout](doc/images/cabac_enc_se128_routed.png)).

Release 1.9 laid all four out again with three mends at the ports ([integration notes, Changes between
releases](doc/integration.rst)). Every layout reads ID 0x4341_0004 (metal revision 0). Revision 1, where one
spare cell wired on M1 to M4 made ID bits [7:4] read 1 in the 850 MHz layout of releases 1.3 to 1.8
([before](doc/images/cabac_enc_rev1_base.png) and [after](doc/images/cabac_enc_rev1_eco.png)), builds at commit
`a4db0ea` ([Release notes, Release 1.7](doc/releases.rst)).

<img src="doc/images/cabac_enc_routed.png" width="400" alt="Routed layout of the 850 MHz grade: engines 0 and 1 with the shared logic above, the VDD_SW region with engines 2 and 3 along the south edge">

## Targets and results

The figures come from the release 1.9 run at commit `d816439` (run record [Release 1.9](runs/release_1_9.rst)),
and the record counts from `make se-capacity` on the same RTL. Sign-off names the sign-off command's check and
`make X` the own check. The [Release notes](doc/releases.rst) give the figures that this table leaves out and
those of earlier releases.

| Target | Specification | 850 MHz | 1.0 GHz | Compact | 128-record | Run |
|---|---|---|---|---|---|---|
| `core_clk` period | 1176 ps, 1.0 GHz grade 1000 ps | 1.176 ns | 1.000 ns | 1.176 ns | 1.176 ns | sign-off sdc |
| Setup at SS, 35 ps uncertainty | +40 ps, 1.0 GHz grade +25 ps | +64.8 ps | +48.8 ps | +64.4 ps | +74.7 ps | sign-off slack |
| Hold at FF, every mode | at least +10 ps | +11.8 ps | +12.3 ps | +13.9 ps | +13.6 ps | sign-off slack |
| Engine throughput, residual-heavy stream | at least 1.5 bins per cycle | 1.62 | 1.62 | 1.62 | 1.62 | sign-off bench |
| Row QP latency at the rate controller | at most 12 cycles | 8 | 8 | 8 | 8 | `make qp-latency` |
| Records taken with an engine stalled | derivative: exactly 64 more | 151, 272, 249 | the same | the same | 215, 336, 313 | `make se-capacity` |
| Cells | 98,000 limit | 61,436 placed | 62,695 | 62,073 | 61,174 | sign-off size |
| Hold buffers | release 1.3 on: at most release 1.0's 6,421 | 5,805 | 5,342 | 5,871 | 5,407 | `make power-breakdown` |
| Spare cells | 1 to 2%, both domains | 720 (1.2%) | 720 | 720 | 720 (1.2%) | `make layout-check` |
| SLVT share | at most 28% | 1.1% | 4.0% | 1.4% | 1.9% | `make slvt-share` |
| Cell area, spares included | 9,600 um2; 1.0 GHz grade 10,300 um2 | 9,437.2 um2 | 9,514.1 um2 | 9,470.7 um2 | 9,411.8 um2 | sign-off goals |
| Utilization: start, placed, routed | about 53%; compact about 62% | 53.4, 55.2, 57.5% | 53.9, 55.5, 57.9% | 61.3, 63.4, 66.2% | 54.4, 56.2, 58.3% | `make layout-check` |
| Die | 24,335 to 24,337 um2; compact at most 172 x 122 um | 24,336 um2 | 24,336 um2 | 20,943 um2 | 24,336 um2 | sign-off goals |
| Static IR drop at 1x: VDD, VDD_SW, VSS | at most 2.4% each | 0.72, 0.85, 0.91% | 0.73, 0.82, 0.93% | 0.90, 0.91, 0.89% | 0.73, 0.81, 0.94% | sign-off ir |
| SRAM power in the drop analysis | 15.2 mW; derivative 16.8 mW | 15.23 mW | 15.23 mW | 15.23 mW | 16.83 mW | sign-off `macro_power_mw` |
| Standard-cell power under the workload | 9.39 mW; 1.0 GHz grade 10.8 mW | 8.67 mW | 10.14 mW | 8.64 mW | 8.56 mW | sign-off goals |
| Idle standard-cell power | at most 12% of full load | 7.81% | 8.20% | 7.77% | 7.75% | `make power-ratio` |
| Power-off simulation, layout held to the UPF | no unknown past the clamps, every cell in its domain | pass | pass | pass | pass | `make power-off-sim-routed`, `make upf-layout` |
| Flop clock skew | bounded | 37.1 ps | 28.5 ps | 32.8 ps | 44.6 ps | sign-off clocks |
| Skew allowed between the clock pins | at least 37.0 ps later, 17.5 ps earlier | 62.8, 44.7 ps | 60.2, 20.2 ps | 64.9, 18.6 ps | 66.5, 18.7 ps | `make clock-pin-skew` |
| Liberty models against flat timing | at most 0.5 ps optimistic, 25 ps pessimistic | 0.00, 21.5 ps | 0.05, 20.4 ps | 0.03, 20.4 ps | 0.43, 21.9 ps | `make handoff` |
| Scan | 16 chains within domains | 16 chains shift | 16 chains shift | 16 chains shift | 16 chains shift | `make scan-shift` |
| Line and branch coverage | at least 90% | 98.1, 97.3% | 98.1, 97.3% | 98.1, 97.3% | 98.1, 97.3% | sign-off coverage |
| Mutants killed, all and control | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | 29, 19 | 29, 19 | sign-off mutants |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Top-level trial, 2 x 2 | every pin routed, 0 markers | routed; OpenROAD 3, open | the 850 MHz trial | routed in its slots; OpenROAD 4, open | routed; OpenROAD 3, open | `make top-trial` |
| Hand-off cell and abstract | own cell name; derivative: 850 MHz size and pins | `cabac_enc` | `cabac_enc` | `cabac_enc_compact` | `cabac_enc_se128`, pins as 850 MHz | `make handoff-names`, `make handoff-lef-same` |
| GDS | rebuilds byte for byte, one library | sha256 in `runs/release_1_9.sha256` | the same | the same | the same, in the library | `make release-references`, `make gds-library` |

Figures of paths through the SRAMs rest on their typical-only timing views and are estimates.

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.9 | `d816439` | per-stream complexity queues, `qp_valid` low from the first reset edge, ROW_END before an engine's first slice a record error; every layout laid out again, input port buffers within 20 um of their pins |
| 1.8 | `a4db0ea` | a derivative with 128-record SE buffers, `cabac_enc_se128`, from the same RTL; the base layouts and revision 1 held to their released files |
| 1.7 | `87d1ca7` | revision 1 of the 850 MHz grade, a metal-only ECO with ID bits [7:4] holding the metal revision; the rate controller's level limit in the interface and model |
| 1.6 | `892689c` | the integration package: a top-level trial of the compact derivative, one GDS library for both blocks, GDS that rebuilds byte for byte |
| 1.5 | `5bb2cd0` | a compact derivative, `cabac_enc_compact`, in a 172 x 122 um slot |
| 1.4 | `67409b6` | a 1.0 GHz speed grade in the same footprint |
| 1.3 | `7e8af3b` | new base layers with release 1.2's RC_ROWS clamp in the RTL; power, area and hold buffers recovered |
| 1.2 | `c6bc3a2` | RC_ROWS writes clamped to 2..34 rows, as a metal-only ECO |
| 1.1 | `60c8f28` | spare cells, hold repaired to +12 ps at FF, hand-off models that are never optimistic |
| 1.0 | `65d837e` | first signed-off layout |

## What is open

- Typical low-delay P streams code at about 1.13 bins per cycle, because 77% of their bins are context coded; the target covers the residual-heavy stream only ([specification, Throughput](doc/specification.rst)).
- Three mutants survive that no run can catch at the ports ([run record Bench, coverage and mutants](runs/bench_mutants.rst)).
- Design review rows DR-13 and DR-14 are covered only in part, and one half of DR-18 only by RTL assertions ([Design review](doc/design_review.rst)).
- The Liberty models rely on the chip's timer to take each input pin's lower capacitance on early paths, and only OpenSTA was tried ([integration notes, Timing model accuracy](doc/integration.rst)).
- The sign-off command's mutant check can fail to start a bench run ('Text file busy'), a race in the command; such a failure is no verdict on the bench ([Building and testing](#building-and-testing)).
- OpenROAD's DRC check reports 3 markers in the full-size and 128-record trials and 4 in the compact one, from the windows it cuts the die into; the router's check reports none, and all three stand in `signoff/pending` ([run record Top-level routing trials](runs/top_trial.rst)).
- The trials' merged GDS was not run through the sign-off deck, and a column of compact derivatives mirrored in x leaves 294 pins unreachable ([run record Top-level routing trials](runs/top_trial.rst)).
- In the 850 MHz grade 287 of its 428 clock gates still drive one buffer, and in the compact derivative 281 (release 1.9 run, `make clock-tree-stats`; [Release notes, Release 1.4](doc/releases.rst)).
- Useful skew was not tried on the 1.0 GHz grade's worst paths, and its drop with SRAM power scaled to its clock is a bound from release 1.4, not a run ([Release notes, Release 1.4](doc/releases.rst)).
- The compact and 128-record derivatives repair routed hold to 15 ps where both grades keep 12 ps, because the routed repair reads the fast corner from one extraction ([run record 128-record derivative: measure first](runs/se128_measure.rst)).
- The library check compares GDS geometry, instances and texts, not GDS properties or text sizes ([run record Release 1.6](runs/release_1_6.rst)).
- The hold slacks that the hold buffers were added for are placement estimates, corrected endpoint by endpoint ([run record Power, hold buffers and clock trees of release 1.1](runs/power_baseline.rst)).
- Release 1.2's ECO changed the M5 and M6 masks by removal ([Release notes, Release 1.2](doc/releases.rst)).
- Revision 1's gate list is bound to the net names of the 850 MHz layout of releases 1.3 to 1.8, so it is not made on release 1.9's; its targets, patches and scripts stay in the tree and build it at commit `a4db0ea`, and release 1.2's RC_ROWS ECO at `c6bc3a2`. Its mask-change report cannot see inside the undrawn SRAMs ([run record Release 1.7](runs/release_1_7.rst)).
- ID reads 0x4341_0004 in release 1.9 as in every base-layer layout since release 1.0, so software cannot tell release 1.9 from an earlier release by ID ([integration notes, Changes between releases](doc/integration.rst)).
- The port-rules testbench catches a wrong QP by its row field and time, not its value (every QP of its runs is 28), bounds a row 0's QP by its own 64 cycles, and watches `cx_ready` only from the fourth cycle after a reset; no run measures the interface's 24-cycle bound for a complexity sent late ([run record Release 1.9](runs/release_1_9.rst)).
- The power-off simulation sets the switched state unknown in both the block and its isolated twin when VDD_SW returns, so after power-up it compares only what the clamps and the always-on logic did while off; the switched engines are then held to the model word for word ([run record Release 1.9](runs/release_1_9.rst)).
- The capacity test checks the 64-record difference and both streams, not an absolute count, because the back end's share depends on the records' bits ([interface, Records taken under back-pressure](doc/interface.rst)).

## Building and testing

`make ci` is the test command, and `.ci/run` calls it. It runs the model's and the scripts' unit tests; the
sign-off command's lock, design, bench, coverage and mutant checks; the RC_ROWS, level-limit, port-rules and FIFO
capacity testbenches, the last also on a copy whose full flag stays at 64 entries, which it must fail; and synthesis,
placement, the floorplan and UPF checks, equivalence and the early sign-off of the 850 MHz grade. The 1.0 GHz
grade, the compact and the 128-record derivative each get their design file, lock and design checks (the 1.0
GHz grade also its bench) and synthesis and placement with the floorplan check, side by side. It took
10 minutes in a clean clone with an empty HOME at commit `d816439`.

`GRADE` picks the layout for any target: `850mhz` (default, `build/`), `1ghz`, `compact` or `se128`
(`build/GRADE/`), each with its own design file and sign-off configuration.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make layout-finish` | synthesis with the cell count per unit, placement with the floorplan, power grid and scan chains, and the clock tree, routing and GDS |
| `make signoff` | every layout from a clean build to its sign-off, own checks and hand-off views, up to three side by side; then the models against release 1.9's, the three top-level trials, the cell names, the 128-record abstract against the 850 MHz one, the library of the three blocks, and every layout held to release 1.9's files |
| `make handoff`, `make handoff-compare`, `make handoff-changes`, `make handoff-names`, `make handoff-lef-same` | the hand-off views, each read back, their models against the release that last changed the layout (equal, or listed with no bound), their cell names, and the 128-record derivative's LEF against the 850 MHz grade's (only obstructions may differ) |
| `make layout-check`, `make layout-ir`, `make layout-congestion-image`, `make path-classes` | the floorplan rules on the placed or routed DEF, the first drop estimate, the congestion map by zone and setup endpoints by path class |
| `make layout-eco-timing`, `make clock-pin-skew`, `make clock-report`, `make hold-kinds` | the routed database timed as sign-off times it, the skew allowed between the clock pins, the trees, and the hold buffers by kind |
| `make qp-latency`, `make reset-xcheck`, `make scan-shift`, `make power-off-sim`, `make upf-layout`, `make power-ratio` | the own checks that `make signoff` runs on every layout |
| `make port-rules`, `make se-capacity`, `make rc-level-unit`, `make rc-rows-unit` | the port-level testbench of three rules (`PORT_RULES_ROOT` picks the sources), the FIFO capacity at both depths, and the rate controller's unit testbenches |
| `make design-json`, `make design-json-check`, `make pins-compact`, `make compact-bumps` | the derived design files, the compact pin table and bump sources, written or checked |
| `make top-trial`, `make top-trial-faults`, `make gds-library`, `make base-unchanged`, `make release-references` | the top-level trials with their faults test, the three blocks' library, the held sha256, and the sha256 and models that a release writes for later builds |
| `make signoff-rev1`, `make mask-changes`, `make eco-pictures` | revision 1 on the 850 MHz base database, its mask-change report and pictures; at commit `a4db0ea` only |

The project needs the `signoff` command, which is the sign-off, and only its **SIGNOFF PASS** counts as signed
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator, ImageMagick for
the pictures and Python 3 with pytest. [Tools](tools/README.rst) lists the synthesis, layout, simulation and
equivalence tools with their versions and steps. The [specification](doc/specification.rst), the
[interface](doc/interface.rst) and the [integration notes](doc/integration.rst) describe the block.
