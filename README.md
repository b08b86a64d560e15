# ERLANGEN-CABAC

ERLANGEN-CABAC (`cabac_enc`) is the entropy-coding block of a cloud-gaming H.264/HEVC encoder:
four CABAC slice engines that turn 64-bit syntax-element records into emulation-prevented slice
data, a row rate controller that sets each 64-line row's QP for intra-refresh streams, and
AXI4-Lite registers. It is a flat ASAP7 block with `core_clk` at 850 MHz, `ctl_clk` at 425 MHz
and 10 SRAM macros, and in a 1.0 GHz speed grade (`ctl_clk` at 500 MHz) in the same outline. A compact
derivative, `cabac_enc_compact`, is the 850 MHz block in a smaller outline for a 172 x 122 um slot. Engines 2
and 3 with their four SRAMs sit on VDD_SW, a rail that the board switches off.

![Routed layout of the 850 MHz grade: engines 0 and 1 with the shared logic above, the VDD_SW region with engines 2 and 3 along the south edge](doc/images/cabac_enc_routed.png)

The 1.0 GHz grade's routed layout, with the same outline, pins and regions, is in
[doc/images/cabac_enc_1ghz_routed.png](doc/images/cabac_enc_1ghz_routed.png), and the compact derivative's,
171.990 x 121.770 um with the same edges and regions, in
[doc/images/cabac_enc_compact_routed.png](doc/images/cabac_enc_compact_routed.png).

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.5 | `5bb2cd0` | a compact derivative, `cabac_enc_compact`, in a 172 x 122 um slot, from the same sources; both speed grades are release 1.4's layouts |
| 1.4 | `67409b6` | a 1.0 GHz speed grade in the same footprint, from the same sources; the 850 MHz grade is release 1.3's layout |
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

Release 1.4 adds the 1.0 GHz grade. At `67409b6`, `make signoff` laid out both grades and gave **SIGNOFF
PASS** (28 checks passed) for each in all three modes with every goal met: the die area for both, release
1.3's two goals for the 850 MHz grade and the 1.0 GHz grade's five (period, setup, hold, standard-cell power,
cell area). Every own check and every hand-off read-back passed on each grade's layout, and the timing models
were compared arc by arc, in 47 minutes (run record Release 1.4). The 850 MHz grade's netlist and routed DEF
are byte-identical to release 1.3's and its models equal release 1.3's, so it is release 1.3's layout.
Release 1.3 stays buildable from `7e8af3b`. The setup paths at 1,000 ps by class, and what each change for
the grade gained, are in the run record Setup paths at 1,000 ps.

Release 1.5 adds the compact derivative. At `5bb2cd0`, `make signoff` laid out both grades and the
derivative and gave **SIGNOFF PASS** (28 checks passed) for each in all three modes with every goal met: the
die area for both grades and the derivative's own bound, release 1.3's two goals for the 850 MHz grade, the
1.0 GHz grade's five and the derivative's five (die area, setup, hold, standard-cell power, cell area). Every own
check and every hand-off read-back passed on each layout, and the timing models were compared arc by arc, in
55 minutes (run record Release 1.5). Both grades' netlists and routed DEFs are byte-identical to release 1.4's
and their models equal release 1.4's arc for arc, so they are release 1.4's layouts. The measurements that
decided the derivative's settings are in the run record Compact derivative: measure first.

Release 1.4 stays buildable from `67409b6`. The lock check of the sign-off command now fails there, because the
project's copy of the locked limits lacks the derivative's `signoff/cabac_enc_compact.limits.toml`, which
was locked after that commit. Copy that file into the checkout (for example
`git show 2a8f2c5:signoff/cabac_enc_compact.limits.toml > signoff/cabac_enc_compact.limits.toml`) to run the
lock check there.

## Speed grades and the compact derivative

Release 1.4 builds the block in two speed grades from the same RTL, model, bench, outline, pins and UPF.
Both keep `ctl_clk` at half the `core_clk` rate, scan shift at 10 ns and the port budgets of 470, 590 and
1,060 ps. The 850 MHz grade is the block of releases 1.0 to 1.3 and builds where they did. The 1 GHz grade's
flow differs in three settings: `scan_en`'s setup is left out of the flow's own view, clock gates take at most
24 registers, and the tree aims at a 55 ps slew (specification, Speed grades).

| Grade | `GRADE` | `core_clk` | `ctl_clk` | Design file | Sign-off configuration | Build folder |
|---|---|---|---|---|---|---|
| 850 MHz | `850mhz` (default) | 1,176 ps | 2,352 ps | `design.json` | `signoff/cabac_enc.toml` | `build/` |
| 1 GHz | `1ghz` | 1,000 ps | 2,000 ps | `design_1ghz.json` | `signoff/cabac_enc_1ghz.toml` | `build/1ghz/` |
| compact derivative | `compact` | 1,176 ps | 2,352 ps | `design_compact.json` | `signoff/cabac_enc_compact.toml` | `build/compact/` |

`make TARGET GRADE=1ghz` runs any target for the 1 GHz grade, and any other value stops make. The grade
reaches every tool as `CABAC_GRADE`, and `constraints/grade.tcl` sets the clock periods from it, or from
the Tcl variable `cabac_grade` where that is set. A session with neither stops there, so that no grade is
taken by default. The scripts that make calls take their build folder, views and design file from make,
and the sign-off configurations pass the grade to each mode. Both configurations include the locked
limits and `signoff/cabac_enc.common.toml`, and the 1 GHz one has goals of its own.

`design_1ghz.json` is generated by `scripts/grade_design.py` from `design.json` and the grade script, with
only the clocks changed: `make design-json` writes it, and `make design-json-check`, which CI runs, fails
where the committed file differs.

The compact derivative (`GRADE=compact`) is the 850 MHz grade's netlist, clocks and port budgets in the
outline of a 172.000 x 122.000 um slot: die 171.990 x 121.770 um (specification, Compact derivative). Its flow
configuration, `flow/config_compact.mk`, includes `flow/config.mk` and sets only the outline, the pin table,
the bump rows, the spare pitch and the routed hold margin. Its design file, `design_compact.json`, differs from
`design.json` only in naming that configuration, and is written and checked with the 1 GHz grade's. Its pin
table, `flow/pins_compact.csv`, is the full-size table with each edge's pins moved as a group for the shorter
edges by `scripts/pin_derive.py` (`make pins-compact`, checked by `make pins-compact-check` in CI). The drop
analysis is fed at its own bumps, `signoff/cabac_enc_compact.bumps.toml`, which `make compact-bumps` writes
from its routed layout; the grades' bumps are in `signoff/cabac_enc.bumps.toml`. Its configuration includes
the locked limits of its own name and carries its goals: die area at most 20,984 um2, setup at least +40 ps,
hold at least +10 ps, standard-cell power at most 9.39 mW and cell area at most 9,600 um2.

## Targets and results

Sign-off means the sign-off command's check of that name in the release 1.5 run at `5bb2cd0`, for each
grade and the compact derivative. `make X` means the project's own check of that name, run by the same
`make signoff` on that layout. Both grades' figures are those of release 1.4 (and, at 850 MHz, of release 1.3),
since their layouts are the same. Release 1.1's figure (the same as 1.2's) follows where 1.3 changed it.

| Target | Specification | 850 MHz | 1.0 GHz | Compact | Run |
|---|---|---|---|---|---|
| Clock period of `core_clk` | 1176 ps; 1.0 GHz grade 1000 ps; compact 1176 ps | 1.176 ns | 1.000 ns | 1.176 ns | sign-off, sdc and goals |
| Setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | +40 ps kept at 850 MHz and in the compact derivative, +25 ps at 1.0 GHz, func and func_sw_off | +54.8 ps, shift +6.35 ns (1.1: +73.5 ps) | +54.7 ps, shift +6.49 ns | +70.4 ps, shift +6.42 ns | sign-off, slack |
| Hold at SS and FF, 8 ps uncertainty | at least +10 ps, for a chip's flat timing | +12.1 ps at FF, +31.2 ps at SS, every mode (1.1: +12.2 and +28.6 ps) | +11.7 ps at FF, +29.4 ps at SS, every mode | +13.5 ps at FF, +26.7 ps at SS, every mode | sign-off, slack |
| Hold endpoints at FF, func | recorded | 0 below 10 ps, 718 below 15 ps, 8,829 below 20 ps (1.1: 0, 296, 6,743) | 0, 608, 8,964 | 0, 565, 8,817 | `make layout-eco-timing` |
| Engine throughput, residual-heavy stream | at least 1.5 bins per cycle | 1.62 (lowest engine), bypass share 54.9% | the same (one RTL) | the same (one RTL) | sign-off bench, `test=workload` |
| Row QP latency, from the bit count at the rate controller | at most 12 core cycles | 8 cycles (four simultaneous row ends); 19 cycles from ROW_END at the ports, bound 28 | 8 cycles | 8 cycles | `make qp-latency`, run `row_ends` |
| Engine count | 3 to 5, nearest 49,000 cells | 4 | 4 | 4 | run record First synthesis of the full RTL |
| Cells | 49,000 planned, 98,000 limit | 50,922 synthesized; 61,141 placed, 720 spare cells among them (1.1: 67,180) | 51,772 synthesized; 60,560 placed | 50,922 synthesized (the 850 MHz netlist); 60,460 placed | sign-off, size and placement; `make layout-check` |
| Hold buffers | release 1.3: no more than release 1.0's 6,421 | 5,455 (1.1: 12,262), by kind in the run record Release 1.3 | 5,001, by kind in the run record Release 1.4 | 5,490, by kind in the run record Release 1.5 | `make hold-kinds` |
| Spare cells | 1 to 2% of the cells, in both domains | 48 clusters (16 VDD_SW, 32 VDD) of 15 cells, 720 cells (1.2%), 81 um2 (0.36% of the core); every cell within 22.9 um of a cluster of its domain (limit 24) | the same clusters and cells | 48 clusters (16 VDD_SW, 32 VDD), 720 cells (1.2%), 81 um2 (0.41% of the core); every cell within 21.3 um of a cluster of its domain | `make layout-check`, `make upf-layout` |
| SLVT share | at most 28% of cells | 0.9% of the routed netlist's cells (1.1: 3.3%), 7.7% at synthesis | 6.3% routed, 10.4% at synthesis | 1.2% routed, 7.7% at synthesis | `make slvt-share`, `make synth` |
| Cell area | release 1.3 and compact: at most 9,600 um2; 1.0 GHz grade: at most 10,300 um2; spares included | 9,342.5 um2 (1.1: 10,008 um2) | 9,287.2 um2 | 9,281.9 um2 | sign-off, goals |
| Starting utilization | 53%; compact about 62%, routed about 66% | 52.9% at floorplan with the frozen outline, 54.7% placed, 57.1% routed (1.1: 60.1%) | 57% routed | 60.7% at floorplan, 62.7% placed, 65.2% routed | floorplan log, `make layout-check`, sign-off placement |
| Outline and pins (frozen) | about 1.4:1, die 24,335 to 24,337 um2; compact: die at most 172.000 x 122.000 um (20,984 um2) | core 177.768 x 127.170 um, die 182.088 x 133.650 um (24,336 um2); every signal pin as in releases 1.0 to 1.2 | the same outline and pins (`flow/pins.csv`) | core 167.670 x 117.450 um, die 171.990 x 121.770 um (20,943 um2); every signal pin on its edge in its order (`flow/pins_compact.csv`) | sign-off, placement and goals; `make layout-check` |
| Static IR drop at 1x (3% at 1.25x), fed at the bump pads | at most 2.4% on each rail | VDD 0.72%, VDD_SW 0.80%, VSS 0.91% | VDD 0.88%, VDD_SW 0.82%, VSS 0.95%; with SRAM power scaled to 1.0 GHz at most 1.03, 0.97 and 1.11% (estimate) | VDD 0.90%, VDD_SW 1.02%, VSS 0.89%, at its own bumps | sign-off, ir; run record Release 1.4 |
| SRAM power in the drop analysis | 15.2 mW | 15.23 mW | 15.24 mW | 15.23 mW | sign-off, `macro_power_mw` |
| Standard-cell power under the workload | release 1.3 and compact: at most 9.39 mW in sign-off, at most 11.64 mW at TT; 1.0 GHz grade: at most 10.8 mW in sign-off | 8.74 mW (1.1: 9.88 mW); 11.01 mW at TT (1.1: 12.25 mW) | 10.09 mW; 12.71 mW at TT | 8.59 mW; 10.83 mW at TT | sign-off, goals; `make power-ratio` |
| Idle standard-cell power | at most 15% of full load; at most 12% in both grades, and release 1.3: at most 1.40 mW | 8.39% (0.92 mW idle, 11.01 mW workload; 1.1: 14.53%, 1.78 mW) | 8.23% (1.05 mW idle, 12.71 mW workload) | 7.82% (0.85 mW idle, 10.83 mW workload) | `make power-ratio` on the routed netlist |
| Power-off netlist simulation | no unknown past the clamps, all engines bit-exact | passes on the synthesized and on the routed netlist | passes on both | passes on both | `make power-off-sim`, `make power-off-sim-routed` |
| Layout held to the UPF | every cell in its domain | pass, placed and routed, domains read from the layout | pass, placed and routed | pass, placed and routed | `make upf-layout-placed`, `make upf-layout` |
| Clock skew, flops | bounded | 38.8 ps (sign-off; 1.1: 35.0); 39.9 ps slow, 20.1 ps fast | 50.6 ps (sign-off); 52.7 ps slow, 30.5 ps fast | 28.3 ps (sign-off); 27.9 ps slow, 22.0 ps fast | sign-off clocks, `make clock-report` |
| Clock trees balanced against each other | equal arrival | `ctl_clk` 13.1 ps before `core_clk` at SS (mean 263.3 and 276.4 ps), 8.3 ps at FF (1.1: 1.6 and 4.7 ps) | `ctl_clk` 1.0 ps before `core_clk` at SS (mean 255.4 and 256.4 ps), 6.0 ps at FF | `ctl_clk` 12.3 ps before `core_clk` at SS (mean 275.6 and 287.9 ps), 4.2 ps at FF | `make clock-report` |
| Skew allowed between the clock pins | given to integration, at least release 1.1's 37.0 ps later and 17.5 ps earlier | `ctl_clk` up to 74.5 ps later or 30.6 ps earlier than `core_clk` | up to 65.3 ps later or 33.1 ps earlier | up to 64.2 ps later or 20.6 ps earlier | `make clock-pin-skew` |
| Liberty models against flat timing | at most 0.5 ps optimistic, 25 ps pessimistic | 0.07 ps optimistic, 22.4 ps pessimistic (1.1 and 1.2: 0.23 and 16.1 ps) | 0.01 ps optimistic, 19.5 ps pessimistic | 0.14 ps optimistic, 16.7 ps pessimistic | `make handoff` |
| Scan | 16 chains, at most 800 flops, within domains | 16 chains, 12,247 flops, all shift correctly | the same | the same | `make scan-shift` |
| Line and branch coverage | at least 90% | 98.1% lines, 97.3% branches | the same | the same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants, run record Bench, coverage and mutants |
| DRC, LVS, routing | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs, routing |

Figures of paths through the SRAMs rest on their typical-only timing views and are estimates.

## RTL freeze

The RTL was frozen at commit `371c9df`, whose netlist at 53% starting utilization gave the outline
above, which the limits hold as a goal. Release 1.3 changed the RTL for the first time since: the
RC_ROWS clamp of release 1.2, the isolation of `se_data` and `cx_data` behind their valid, and the clock
gate of the core access's request registers. The floorplan keeps the frozen outline and takes the pins
from `flow/pins.csv`, whatever the netlist. The compact derivative takes its own outline and the pin table
derived from that one.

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
- The 850 MHz grade's clock skew at SS is 39.9 ps among the flops (1.1: 30.2 ps), and `ctl_clk` reaches its
  registers 13.1 ps before `core_clk` (1.1: 1.6 ps). Both are inside every check and inside the
  clock-pin skew given to integration. 295 of its 430 clock gates still drive one buffer. The 1.0 GHz grade
  takes gates of at most 24 registers and a 55 ps slew aim (90 of 533 gates drive one buffer), but the
  850 MHz grade keeps release 1.3's settings so that its layout stays release 1.3's.
- The 1.0 GHz grade's flop skew at SS is 52.7 ps (sign-off 50.6 ps), and on the worst path of six of its
  eight path classes the launch register is clocked 28 to 54 ps after the capture register. A 30 ps skew aim
  cost setup and power and was not taken; useful skew on the loops was not tried (run record Release 1.4).
- The drop of the 1.0 GHz grade with SRAM power scaled to its clock is a bound (at most 1.11%), not a run:
  the sign-off command takes SRAM powers only from the locked limits, which give them for 850 MHz.
- The sign-off command's lock check pairs a configuration with the locked limits of its own name, so it does
  not hold `signoff/cabac_enc_1ghz.toml` to including `signoff/cabac_enc.limits.toml`. That file includes
  them, and `signoff validate` reads them through it.
- The compact derivative's routed hold repair aims at 15 ps, where both grades keep 12 ps. The flow's repair on
  routed wires reads the fast corner from the one extraction that the clock balance makes, and on the
  derivative it read a scan-in port path 2 to 3 ps above sign-off's FF figure (run record Compact derivative:
  measure first). The grades' layouts keep 12 ps so that they stay release 1.4's.
- The top-level routing trial was run with the full-size abstract only, not with four instances of the
  compact derivative in the second chip's slots.
- That the two blocks' GDS files can share one library rests on a comparison made once by hand on the release
  1.5 views: the 169 subcells that they have in common (standard cells, vias, SRAM outlines) have the same
  geometry, and only the top cells differ. No committed check repeats it.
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
equivalence of the placed netlist with the RTL and the early sign-off of the placed DEF, all for the
850 MHz grade. For the 1 GHz grade it checks the design file, runs the sign-off command's lock, design
and bench checks (the bench at 1.0 ns), and synthesis and placement with the floorplan check, on six
threads beside the mutant check. For the compact derivative it checks the design file, the pin table and the
sign-off command's lock and design checks, and runs synthesis and placement in the slot with the floorplan
check, on four threads beside those. It took 14 minutes in a clean clone with an empty HOME at commit
`8a7ca0e`. The mutant check runs on two threads of its own: at eight, the
sign-off command's mutant check once failed to start a bench run ('Text file busy', at commit
`cb15a8c`), because the script of one run was written while another run was being forked, and fewer
runs side by side make that race rarer. Four more runs of the check at eight threads on that commit
passed; at two it takes about seven minutes.

| Target | What it does |
|---|---|
| `make synth` | synthesis, with the cell count per unit |
| `make place` | floorplan, power grid, scan flop swap and stitch, placement |
| `make layout-finish` | clock tree, routing, GDS |
| `make signoff` | for each grade of `GRADES` (both grades and the compact derivative by default, `GRADES=compact` for one): from a clean checkout to the GDS and its sign-off, every check below on the same database, the hand-off views and the comparison of the timing models |
| `make handoff` | the hand-off views of the routed layout in the grade's `handoff` folder, each read back |
| `make layout-eco-timing` | the routed database timed per mode and corner as sign-off times it, with the paths between the clocks and the hold endpoints below 10, 15 and 20 ps |
| `make path-classes` | the setup endpoints below 150 ps at SS in both functional modes, by the class of their worst path, with the cell, wire and skew split of each class's worst path and each mode's slack histogram (`PATH_DB` picks the layout, the routed DEF by default, and `CONSTRAINTS_DIR` its constraints) |
| `make clock-pin-skew` | the skew between the two clock pins that the paths between the clocks allow, each way |
| `make layout-eco` | a repair round on the routed database (hold at FF or setup at SS), judged again by that view |
| `make qp-latency` | QP latency at the rate controller in every testbench run, against 12 cycles |
| `make layout-check` | the placed design held to the floorplan targets, with the die bound, utilization band and spare counts of the grade's flow configuration |
| `make layout-check-routed` | the same, also giving the routed utilization |
| `make layout-congestion-image` | the congestion map of a global route of the tree stage's DEF, as a picture and a table of gcells (`scripts/congestion_spots.py` sorts it by floorplan zone) |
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
| `make handoff-compare` | the timing models arc by arc: the 850 MHz grade's against release 1.3's, which they must equal, and the 1 GHz grade's and the compact derivative's against the 850 MHz grade's in `build/handoff`, as a table of the arcs that moved |
| `make design-json`, `make design-json-check` | `design_1ghz.json` and `design_compact.json` written from `design.json`, and checked against what the generator writes |
| `make pins-compact`, `make pins-compact-check` | the compact derivative's pin table written from `flow/pins.csv`, and checked against what the script writes |
| `make compact-bumps` | the compact derivative's bump sources for the drop analysis, from its routed layout |
| `make top-trial` | four instances of the abstract (`TOP_ABSTRACT`, by default `build/handoff/cabac_enc.lef`) in a 2 x 2 top, routed, checked and drawn in `build/top_trial` |
| `make top-trial-faults` | the trial's check on faulty copies of its inputs, each of which it must fail |

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout, Verilator, ImageMagick for the README's pictures, Python 3 with
pytest, and the four tools that the tools notes (Tools, in `tools/`) list with their versions and steps.

## Hand-off views

`make handoff` writes the views that chip integration takes into `build/handoff` (`build/1ghz/handoff`
for the 1 GHz grade). The timing views carry the grade (`GRADE` below) in their file names and in the
Liberty library names, and each hand-off SDC states its grade and clock periods in its header, so that a
chip cannot take one grade's timing views for the other's. `make signoff` writes the views for the
signed-off layout and compares its timing models arc by arc (`make handoff-compare`): the 850 MHz grade's
with release 1.3's, which they must equal (table in `build/handoff/compare_1_3.txt`), and the 1 GHz
grade's with the 850 MHz grade's (table in `build/1ghz/handoff/compare_850mhz.txt`), where every arc may
move and only a pin in one model fails. None of the views is committed; release 1.3's four models are
kept compressed in `tools/release_1_3` as the reference. The integration notes say how to place, power,
clock, test and time the block with them.

The compact derivative (`GRADE=compact`) hands off its views in `build/compact/handoff` under its own name,
`cabac_enc_compact`, in place of `cabac_enc`: in every file name below (`cabac_enc_compact.gds`,
`sdc/cabac_enc_compact_func.sdc`, `lib/cabac_enc_compact_func_slow.lib` and so on) and in every cell name
(GDS top cell, LEF macro and its FOREIGN, the module of both netlists, the SPEF design, current_design, the
Liberty cell and library). A chip library that holds both blocks therefore cannot pair one's abstract with the
other's layout. The derivative's database keeps the RTL's name, so each view is first written under cabac_enc
(the GDS and the netlist are the database's own files) and `scripts/handoff_name.py` copies it out renamed.
Each read-back then also holds the view to what was written: the GDS record by record and the other views
line by line, where only the records or lines that carry the name may differ, and those must carry the new
one. Its timing models are compared with the 850 MHz grade's (table in
`build/compact/handoff/compare_850mhz.txt`), its cell paired with cabac_enc.

| View | File | What it is | Read back by |
|---|---|---|---|
| GDS | `cabac_enc.gds` | the merged layout that sign-off judged | KLayout: top cell and extent against the DEF's die |
| LEF abstract | `cabac_enc.lef` | outline, signal pins as placed, M1 to M9 obstructed, VDD, VDD_SW and VSS on M9 at the bumps | OpenROAD, in a top of one instance: pins, sides and layers against the DEF |
| Netlist | `cabac_enc.v`, `cabac_enc_supply.v` | the routed netlist, and a copy with supply connections for the UPF | the simulator, with the cell and SRAM models |
| SPEF | `cabac_enc_slow.spef`, `cabac_enc_fast.spef` | the extraction at SS and FF, as sign-off extracts | OpenSTA, every driver annotated |
| SDC | `sdc/cabac_enc_GRADE_MODE.sdc` for func, func_sw_off and shift | one per mode, self-contained, port budgets as numbers against the clock ports | OpenSTA, no warning |
| Liberty | `lib/cabac_enc_GRADE_MODE_CORNER.lib`, library `cabac_enc_GRADE_MODE_CORNER` | timing models of func and func_sw_off at SS and FF | OpenSTA times each model under the hand-off SDC, against the flat timing port by port |
| UPF | `cabac_enc.upf` | the power intent, supply ports named as the LEF's power pins | OpenROAD |

## Documents

- ERLANGEN-CABAC specification (`doc/specification.rst`): the design, floorplan, clocks, power domains, budgets and throughput.
- ERLANGEN-CABAC interface (`doc/interface.rst`): ports, record formats, bitstream words, rate control, registers, resets
  and the power sequence.
- Design review (`doc/design_review.rst`): the design review's cases, DR-01 to DR-18, and the run that covers each.
- ERLANGEN-CABAC integration notes (`doc/integration.rst`): how the chip team places, powers, clocks, tests and times the block, with tables generated from the closing run.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`.
- `power/cabac_enc.upf`: the power intent of both domains.
