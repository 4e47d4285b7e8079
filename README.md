<!-- ------------------------------------------------------------------ -->
<!-- README.md   Olite-FRAC fracturer                                     -->
<!-- ------------------------------------------------------------------ -->

# Olite-FRAC fracturer

`fracturer` is the shot fracturer of a variable-shaped-beam mask writer's
data path. It takes polygon figures on a 256-bit AXI4-Stream, cuts them into
trapezoid shots on the grids of two writing passes, resolves the thin seam
slivers by merging them into held shots or moving them to the other pass, and
sends each pass's shots on its own 128-bit stream in stripe order. It is one
flat block on ASAP7 at 850 MHz, with four fracture lanes and twelve SRAM
macros, signed off at the long-life grade (aged timing at SS 0.63 V 100 C,
60 ps clock slew, clock trunks on M5 and M6).

![Routed block, run r25](doc/images/r25_final.png)

*Routed block from run r25, drawn by `make picture PICTURE_STAGE=6_final`:
lanes 0 to 3 in blue, cyan, green and olive from north to south, the
vertex buffers at the west end, the pass 0 seam banks (red, orange) on the
north row and pass 1 (purple, pink) on the south row of the east half, the
register file in dark grey, SRAM macros black. Logic cells lose their
unit's name in mapping and are drawn light grey, as are the fillers.*

## Status

The block is **not signed off**. The RTL is **frozen** (section below).
Run r25 took one `make signoff`, without a stop or a restart, from a
clean checkout of 21c139d with an empty build folder through every stage
to a GDS, the project's own checks and the whole sign-off run in both
modes. Its detailed routing had two router passes, so its route is still
dirty. Its RTL is the one before the freeze changes below, so its figures
describe that RTL and the flow of 21c139d.

What r25 shows:

- After the tree and its repair, setup is -0.3 ps at SS and hold +8.7 ps
  at FF in sign-off's view. Routed and extracted, sign-off reads -53.3 ps
  at SS on 105 endpoints (the sweep's `stage_inverted` into its hold
  gates and `hold_count`, a lane loader's `b_pending` into a sort gate),
  and hold passes at FF (+0.4 ps). Shift passes at both corners.
- 9,199 pins are over the 120 ps data slew at SS, the worst at the scan
  enable of the split clock gates. No repair runs on routed wires yet.
- The clock checks pass in both modes at both corners: 59.5 ps worst
  slew, 57.9 ps core skew at SS. The trunk share on M5 and M6 is 76.2%
  against 95%, because 4,842 of the 5,628 tree nets are under 10 um and
  route with the signals.
- Detailed routing left 13,304 violations after two passes, LVS 751
  shorts, and DRC 14 rules beyond a stock block's. The M6 width rule
  fails at the fill patches of the supply via stacks on the M5 straps.
- The static drop is 3.50% on VDD and 3.29% on VSS on the old grid,
  against 2%.
- The verdict: `SIGNOFF FAIL`, 17 checks passed; failed crossings (only
  its stale pending row), routing and record (no `runs/signoff.csv` row
  yet); open rtl, structure, ir, drc, lvs, slack, electrical and goals,
  each mended on main or listed in `signoff/pending`.
- Equivalence, gate-level simulation, mutants, coverage, bench, power,
  grid, placement, macros, corners, parasitics, crossings and the SDC
  checks pass.

What main has since r25, each checked as its commit says:

- RTL: a six-entry shot pool in each lane and closes that wait only on
  their own flushes, so the workload reaches 1,900 shots per 1,000 cycles
  (1,686 before). The mergers' gate enables no longer see `shot*_tready`.
  Duplicate flops are merged in the RTL, and synthesis maps register
  arrays word by word, so that the RTL-to-netlist proof pairs and proves
  every register and SRAM input (on the frozen RTL's placed netlist, not
  yet on a routed one).
- Power grid: M8 straps at a quarter of the M9 pitch and M5 straps
  between reserved M7 tracks, for 1.32% and 1.60% of static drop in an
  estimate on r23's layout, made outside the project (sign-off read 3.14%
  and 3.19% there). It has not been routed.
- The structure check's reserved and unread port bits are listed with
  their reasons, the routing check reads via patches on M7 correctly, the
  four-state bad case finds its fault again, and the outline is fixed.

Open: a clean route, routed setup and slew, the trunk share, the supply
via stacks' DRC, IR drop on a routed build, and a `make signoff` of the
frozen RTL. Every miss stands in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 3f47496, with four lanes. Its netlist has
154,100 cells at synthesis, and its cells after the scan swap and the
twelve SRAM macros fill 51.94% of the fixed core. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.

The outline was sized for 52% starting utilization and is a setting
(`die_size`) from here on.

| Item | Size | Area |
|---|---|---|
| Die | 359.64 x 179.82 um | 64,670.5 um2 |
| Core | 355.32 x 175.50 um | 62,358.7 um2 |

## Targets

Targets against measured results. Figures that rest on the SRAM views are
estimates, because those views are typical only. Run r25 is the release
run on commit 21c139d (RTL of 21c3920); the other rows name their run and
commit.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | +31.0 ps WNS placed, ideal clocks (estimate) | r25 | 21c139d |
| | | -0.3 ps WNS, -0.4 ps TNS after the tree and repair, placement parasitics (estimate) | r25 | 21c139d |
| | | -56.1 ps WNS, -2.72 ns TNS after global routing, flow's view (estimate) | r25 | 21c139d |
| | | +20.5 ps WNS placed, frozen RTL, ideal clocks (estimate) | make place | 4a05820 |
| Routed timing, both modes | sign-off timing passes | func: setup -53.3 ps at SS on 105 endpoints (-1.27 ns), hold +0.4 ps at FF; shift passes at SS and FF (estimate) | r25 | 21c139d |
| Data slew | 120 ps | 9,199 pins over at SS, worst 298.3 ps; 213 at FF | r25 | 21c139d |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 149,383 cells at synthesis, size check passes | r25 | 21c139d |
| | | 154,100 cells at synthesis, frozen RTL | make synth | 3f47496 |
| Outline | 2:1, 52% utilization | 359.64 x 179.82 um, 51.94%, fixed | make floorplan | 4a05820 |
| SLVT share | at most 32% of instances | 5.0% of the final instances | r25 | 21c139d |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,686 | r25 | 21c139d |
| | | 1,900 (2,251 cycles), frozen RTL | make signoff-function | 3f47496 |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | bench, mutants and coverage checks pass | r25 | 21c139d |
| Equivalence, gate-level simulation | pass | both pass on the routed netlist | r25 | 21c139d |
| RTL against the routed netlist | proved | 7,682 of 31,275 registers and 32 of 896 SRAM inputs not proved, 69 RTL registers without a partner | r25 | 21c139d |
| | | every register and SRAM input proved against the frozen RTL's placed netlist, standing in for the final database | signoff run --only rtl | 99f7cc7 |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | r25 | 21c139d |
| Scan shift | every chain shifts | 16 of 16 chains pass on the final database | r25 | 21c139d |
| Clock skew, core | 80 ps | 57.9 ps at SS on the routed parasitics, 37.3 ps at FF | r25 | 21c139d |
| Clock slew | 60 ps at every tree pin | 59.5 ps worst at SS, 50.1 ps at FF, both modes | r25 | 21c139d |
| Trunk share on M5 and M6 | at least 95% | 76.2% core, 87.8% hclk | r25 | 21c139d |
| Free M7 tracks | no block wire on them | 0 of 433 M7 pieces on reserved tracks (check of 830707d) | r25 | 21c139d |
| Global routing | no overflow | 0 overflow, 27.07% of resources, 8 min | r25 | 21c139d |
| Detailed routing | no violations | 70,217 after pass 0, 13,304 after pass 1 (of a route stopped there) | r25 | 21c139d |
| DRC, LVS | clean | DRC: 14 rules beyond a stock block's, on 130 of 648 windows; LVS: 751 shorts | r25 | 21c139d |
| Antennas | clean | N/A, the kit has no antenna rules | r25 | 21c139d |
| Static IR drop | 2% per rail, fed every 40 um | 3.50% on VDD at a clock buffer of lane 3's cutter gates (289.7, 67.8 um), 3.29% on VSS (old grid) | r25 | 21c139d |
| | | 1.32% on VDD, 1.60% on VSS with the new grid, remade on r23's layout, by an analysis kept outside the project (estimate; record r25, section 8) | r23 layout | f9b12c9 |
| Derates in the SDC | 1.11 late on cells, 1.16 on the SRAMs | 8 derates as specified in both modes | r25 | 21c139d |

Open items and their causes are in the run records in `runs/`. The
project's own checks that need a routed block (clock slew and skew, trunk
share, free M7 tracks, scan shift, four-state reset, derates and SLVT
share) are in `make signoff`; the derate and SLVT checks also run in CI.

## Build and test

The project needs the machine's EDA tools where they lie: the `signoff`
command (the project's sign-off, never wrapped or copied), OpenROAD, Yosys
with `read_slang`, OpenSTA, Verilator 5, Icarus Verilog, KLayout and the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, plus `jq` and Tcl.
`build/` holds every result and is never committed. The flow stages take
the thread count from `make THREADS=N` (4 by default), and a run repeats
exactly at the same count.

The test command is `make ci`. It runs the reference model's own bench, the
unit benches, the top-level bench, `signoff run --only
lock,design,bench,mutants`, the flow through placement with its constraint,
layout, Vt and floorplan checks, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, M failed`.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make scan`, `make place` | Flow stages through placement, each saving its database in `build/fracturer/` |
| `make stitch`, `make tree`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | Scan stitching, clock trees, scan order by clock branch with timing repair, global and detailed routing, final views (netlist, SPEF, abstract, Liberty per corner) and the GDS |
| `make stage-reports STAGE=4_cts` | Timing reports of a stage after placement, in sign-off's views |
| `make signoff` | Every stage to the GDS, the project's own checks and their bad cases, then `signoff run` on the whole design; outside CI |
| `make check-clock`, `make check-routing`, `make check-derates` | Own checks of clock slew and skew, trunk layers and free M7 tracks, and derates |
| `make bench` | Top-level bench, every run must end with `BENCH PASS` |
| `make units`, `make model-check` | Unit benches and the model's bench |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-floorplan-bad` | Floorplan and scan targets, and the bad cases that must fail them |
| `make fourstate`, `make fourstate-bad` | Four-state reset check of the synthesized netlist in Icarus, and the bad netlist that must fail it |
| `make scan-shift`, `make scan-shift-bad` | Scan shift simulation of a stitched database (`SCAN_DB`, `SCAN_CHAINS`), and a broken copy that must fail it |
| `make picture` | The layout picture of a stage |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface reference, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` simulation models of the SRAM macros and two kit cells |
| `model/` | Reference model that predicts every shot |
| `tb/` | Top-level testbench and the scan shift bench |
| `tests/` | Unit benches, the model's bench, and bad cases of the project's own checks |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | Tcl flow library: settings, synthesis, floorplan, grid, scan swap and stitching, placement, clock trunks balanced by cell choice, routing, final views, reports, checks |
| `scripts/` | The project's own checks (floorplan, clock, routing, derates, four-state reset, scan shift) and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, supply feed points (generated by `scripts/power_sources.tcl`) and open items |
| `runs/` | Run table and records |
