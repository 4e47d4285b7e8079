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

![Routed block, run r26](doc/images/r26_final.png)

*Routed block from run r26 (frozen RTL), drawn by `make picture
PICTURE_STAGE=6_final`: lanes 0 to 3 in blue, cyan, green and olive from
north to south, the vertex buffers at the west end, the pass 0 seam banks
(red, orange) on the north row and pass 1 (purple, pink) on the south row
of the east half, the register file in dark grey, SRAM macros black. Logic
cells lose their unit's name in mapping and are drawn light grey, as are
the fillers.*

## Status

The block is **not signed off**. The RTL is **frozen** (section below),
with one change since, for a review finding. The last whole sign-off run
is r26: `make signoff` of the frozen RTL (3f47496) with main's grid and
routing flow of that day, in a clean clone, its sign-off command run with
`--record`. Its ECO stage was stopped in its router, so the final views
were made from the route as it stood (record r26). Its verdict was
`SIGNOFF FAIL`, 21 checks passed. Routing, DRC, LVS and record failed only
on pending rows that stood from r25, under which nothing failed any more,
and which were then removed. Static drop, slack and slew stay open, and
its figures are in `runs/signoff.csv`.

What r26 shows:

- The global route has no overflow, the detailed route ends with no
  violation after 33 passes, and sign-off's routing check passes. The
  goals pass (workload 1,900, outline). DRC passes with no class
  beyond a stock block's, and LVS passes, on the grid whose via stacks
  land 0.60 um on M6. RTL against the routed netlist, equivalence,
  gate-level simulation, crossings and structure pass. Scan shift (16
  chains), the four-state reset, the derates, the floorplan check and the
  free M7 tracks pass, and every bad case fails its check.
- Routed and extracted, setup is -42.2 ps at SS on 69 endpoints (an edge
  list gate copy's enable) and hold -0.5 ps at FF on one endpoint, and
  2,231 pins are over the 120 ps data slew at SS, most of them by under
  10%. The ECO's repair met all three in its own timer, but its router was
  stopped.
- The clock checks fail: one gate copy's leaf net crosses a 25 um gap
  between its registers and was routed 65 um round the edge lists, which
  gives 171.7 ps of clock slew and 170.2 ps of core skew at SS. The trunk
  share is 74.5% (78.1% for `hclk`) on this older tree.
- Static drop is 2.30% on each rail against 2%, highest beside the vertex
  buffer SRAMs on the west side.

What main has since r26, each checked as its commit says:

- Clock tree clusters: a gate's registers are cut at any gap over 10 um,
  then into the fewest clusters of up to 28 registers within 45 um. The
  leaf net that failed r26's clock check (a gate copy across a 25 um gap,
  detoured 65 um round the edge lists) is gone: on r29's global route no
  clock pin is over 60 ps (worst 58.8 ps), with 1,577 cluster drivers
  against r28's 2,376 (record r29).
- The global route steps up any leaf driver over 55 ps on its parasitics,
  to a faster Vt of its size first and only then to the next size, so
  that its tap's load stays as the tree built it (record r30). The ECO
  gives a leaf driver still over 57 ps on extracted wires a faster Vt,
  which keeps its wires. The ECO leaves the wires of any cell that changed
  only its Vt.
- The repair on the global route keeps 25% of the slew limit in hand.
- The ECO gives new and resized cells a site free on each side, and when
  its router stops on a pin without an access point it removes the wires
  of that cell's nets and routes again (record r30).
- The ECO's repair times the nets that it changes on placement estimates,
  where it had timed them with no wire, and a step after it buffers every
  data net still over the slew limit at its driver. On r30's database
  this left no slew, capacitance or fanout violation in the ECO's own
  timer, against 31 without the step. Since the ECO's router draws every
  net again, its margins are 10 ps of setup and hold and 10% of slew
  (record r32).
- `make signoff SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`.
- The M5 straps stand 7.296 um apart instead of 10.752 um. On r26's
  layout and power the rails and their stacks from M2 to M5 held 9.5 of
  the 16.1 mV of drop, and the closer straps give 1.34% there, an
  estimate from a scratch analysis (record r30).

Run r29 (flow of b572e07, trunk tree) was stopped after two detailed
routing passes (record r29). Run r30, `make` in a clean clone of 1426c14
with an empty build folder, has the same RTL, tree and routing flow with
the new grid (record r30). Its detailed route ended with no violation after
44 passes in 1 h 20 min. On it the core trunk share is 89.5% (`hclk`
97.5%), core skew 50.7 ps at SS, and 17 gate clock pins on two taps read
up to 62.3 ps at SS, since the global route had stepped their gates up a
size. The ECO's timer read setup -16.8 ps, hold -1.5 ps and 68 slew,
capacitance and fanout violations before its repair (r26: 2,231). Its
router stopped twice on two untouched scan flops' SE pins (DRT-1231). The
retry of 4dd1e5c, which removes those cells' wires, passed that point, and
the run was stopped in the router's first pass, which read 20,456
violations at 30% of the block.

Since r30, the global route steps a leaf driver's Vt before its size: run
r31, from r30's tree, has no clock pin over 60 ps on its global route
(worst 54.6 ps, against r30's 30 pins and 65.6 ps) (record r31).

Run r32, a clean clone of 9366cad with an empty build folder, is the
release candidate. It was brought to 306a28d before its ECO, which changes
only the ECO, so that no earlier stage ran again (record r32). Its global
route has no overflow and its detailed route ended with no violation after
50 passes in 1 h 46 min. On the extracted route the ECO's timer read setup
-19.0 ps, hold +0.13 ps and 77 slew, capacitance and fanout violations
before its repair, which brought setup to +10.3 ps and hold to +10.0 ps
with 109 hold buffers and 16 long nets buffered at their drivers. Its
router drew every net again and stopped at its pass limit with 797
violations (stuck near 800 from the fifth pass, mostly shorts on M2 to M4
that involve the ECO's new nets), so r32 has no clean final database yet
(record r32).

Open: a clean route after the ECO, setup, hold and slew after it, the clock slew on a routed
r31-style tree, the trunk share, static IR drop on the new grid and release
1.0. Every miss stands in `signoff/pending`. `make ci` took 1,124 s (under
the 20-minute aim) on main of 133306c.

## RTL freeze

The RTL is frozen at commit 3f47496, with four lanes. Its netlist has
154,100 cells at synthesis, and its cells after the scan swap and the
twelve SRAM macros fill 51.94% of the fixed core. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.
One has been made: the register port bridge leaves its reset with the
`hresetn` pin (commit 8ad8703, design review finding 29), which adds three
cells to the bridge.

The outline was sized for 52% starting utilization and is a setting
(`die_size`) from here on.

| Item | Size | Area |
|---|---|---|
| Die | 359.64 x 179.82 um | 64,670.5 um2 |
| Core | 355.32 x 175.50 um | 62,358.7 um2 |

## Targets

Targets against measured results. Figures that rest on the SRAM views are
estimates, because those views are typical only. Run r26 is the frozen
RTL's whole sign-off run (RTL of 3f47496, flow of 8947a1d with the grid of
ef410ca, its ECO stopped); r29 ran the RTL and flow of b572e07 into its
detailed route, and r30 runs those with the grid of 1426c14. The other rows
name their run and commit.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | routed and extracted: -42.2 ps WNS, -1.05 ns TNS on 69 endpoints, an edge list gate copy's enable (estimate) | r26 | 8947a1d |
| | | 0.0 ps WNS after the repair on the global route, flow's view (estimate) | r29 | b572e07 |
| | | -16.8 ps WNS, -81.3 ps TNS on the extracted detailed route before the ECO's repair, ECO's timer (estimate) | r30 | 1426c14 |
| | | -19.0 ps WNS, -99.2 ps TNS before the ECO's repair, +10.3 ps after it in the ECO's timer, before its router (estimate) | r32 | 306a28d |
| Hold at FF, both modes | slack >= 0 | -0.5 ps on one endpoint, func and shift (estimate) | r26 | 8947a1d |
| | | -1.5 ps before the ECO's repair, ECO's timer (estimate) | r30 | 1426c14 |
| | | +0.13 ps before the ECO's repair, +10.0 ps after it in the ECO's timer, before its router (estimate) | r32 | 306a28d |
| Data slew | 120 ps | 2,231 pins over at SS, worst 262.5 ps; 56 at FF | r26 | 8947a1d |
| | | 68 slew, capacitance and fanout violations on the extracted detailed route before the ECO's repair, ECO's timer | r30 | 1426c14 |
| | | 77 before the ECO's repair; on r30's database the repair of 306a28d leaves 0 in the ECO's timer (estimate) | r32 | 306a28d |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 154,100 cells at synthesis, size check passes | r26 | 3f47496 |
| | | 154,369 cells at synthesis with the register port change | r29 | b572e07 |
| Outline | 2:1, 52% utilization | 359.64 x 179.82 um, 51.94%, fixed | make floorplan | 4a05820 |
| SLVT share | at most 32% of instances | 6.1% of the final instances | r26 | 8947a1d |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,900 (2,251 cycles), frozen RTL | make signoff-function | 3f47496 |
| | | 1,900 (2,251 cycles), with the register port change | make bench | 845ca09 |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | bench (16 of 16), mutants and coverage pass, frozen RTL | r26 | 3f47496 |
| | | 12 of 12 runs, mutants 28 of 30 and 15 of 20, coverage 99.51% of lines and 98.79% of branches | signoff run --only lock,design,bench,mutants,coverage | 845ca09 |
| Equivalence, gate-level simulation | pass | both pass on the routed netlist | r26 | 8947a1d |
| RTL against the routed netlist | proved | every register and SRAM input proved | r26 | 8947a1d |
| Clock-domain crossings, structure | pass | both pass | r26 | 8947a1d |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | r26 | 3f47496 |
| Scan shift | every chain shifts | 16 of 16 chains pass on the final database | r26 | 8947a1d |
| Clock skew, core | 80 ps | 170.2 ps at SS, 86.9 ps at FF, from one detoured leaf net | r26 | 8947a1d |
| | | 50.7 ps at SS, 36.1 ps at FF, detailed route before the ECO | r30 | 1426c14 |
| Clock slew | 60 ps at every tree pin | 171.7 ps worst at SS (9 pins over), 96.5 ps at FF, both modes | r26 | 8947a1d |
| | | 58.8 ps worst leaf pin on the global route's parasitics, trunk tree (estimate) | r29 | b572e07 |
| | | 62.3 ps worst at SS, 17 gate clock pins over on two taps; 55.5 ps at FF; detailed route before the ECO | r30 | 1426c14 |
| | | 54.6 ps worst, none over, on the global route's parasitics at SS, leaf drivers stepped by Vt first (estimate) | r31 | e2336ee |
| Trunk share on M5 and M6 | at least 95% | 74.5% core, 78.1% hclk, tree builder's tree | r26 | 8947a1d |
| | | 90.7% for the trunk tree routed alone in a scratch session (best case) | r29 | b572e07 |
| | | 89.5% core, 97.5% hclk, trunk tree, detailed route before the ECO | r30 | 1426c14 |
| Free M7 tracks | no block wire on them | 0 of 2,974 M7 pieces on the 1,873 reserved tracks | r26 | 8947a1d |
| | | 0 of 312 M7 segments on the reserved tracks, before the ECO | r30 | 1426c14 |
| Global routing | no overflow | 0 overflow, 28.93% of resources | r26 | 8947a1d |
| | | 0 overflow, 26.20% of resources | r29 | b572e07 |
| | | 0 overflow, 26.39% of resources, new grid | r30 | 1426c14 |
| | | 0 overflow, 26.39% of resources | r32 | 9366cad |
| Detailed routing | no violations | 0 after 33 passes (3 h 26 min on 10 threads); sign-off's routing check passes | r26 | 8947a1d |
| | | 0 after 44 passes (1 h 20 min on 14 threads), before the ECO | r30 | 1426c14 |
| | | 0 after 50 passes (1 h 46 min on 14 threads), before the ECO | r32 | 9366cad |
| | | 797 after the ECO's 64 passes (the ECO redraws every net) | r32 | 306a28d |
| DRC, LVS | no class beyond a stock block's; clean | DRC passes on 130 of 648 windows; LVS passes (metal traced to the cells' pins, since the kit has no device deck) | r26 | 8947a1d |
| Antennas | clean | N/A, the kit has no antenna rules | r26 | 8947a1d |
| Static IR drop | 2% per rail, fed every 40 um | 2.30% on VDD and on VSS, 16.1 mV beside lane 0's vertex buffer | r26 | 8947a1d |
| | | 1.34% on VDD with the M5 straps 7.296 um apart, on r26's layout and power (estimate, scratch analysis) | r30 | 1426c14 |
| Derates in the SDC | 1.11 late on cells, 1.16 on the SRAMs | 8 derates as specified in both modes | r26 | 8947a1d |

Open items and their causes are in the run records in `runs/`. The
project's own checks that need a routed block (clock slew and skew, trunk
share, free M7 tracks, scan shift, four-state reset, derates, SLVT share
and the pin order of the hand-off) are in `make signoff`; the derate check
also runs in CI.

## Build and test

The project needs the machine's EDA tools where they lie: the `signoff`
command (the project's sign-off, never wrapped or copied), OpenROAD, Yosys
with `read_slang`, OpenSTA, Verilator 5, Icarus Verilog, KLayout and the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, plus `jq` and Tcl.
`build/` holds every result and is never committed. The flow stages take
the thread count from `make THREADS=N` (4 by default), and a run repeats
exactly at the same count.

The test command is `make ci`, which `.ci/run` calls. It runs three lanes
side by side. The first runs `signoff run --only
lock,design,bench,coverage,mutants` on six threads. The second runs the flow
through global and detailed placement without electrical repair (`make
ci-place`, into `3_1_unrepaired.odb`) and then `signoff run --early` on that
database, on three threads. The third runs the reference model's own bench,
the unit benches and the top-level bench, and then the layout, constraint,
derate and floorplan checks of that database, on three threads. CI thus
takes twelve threads, and `CI_SIGNOFF_THREADS`, `CI_FLOW_THREADS` and
`CI_TEST_THREADS` change the counts. The Vt check runs with `make place`
and `make signoff`, since CI's placement has no repair and so no SLVT
cell. Each step logs to `build/ci/STEP.log`. CI ends with a table of the
steps and their times, and a line `ci: N passed, M failed`.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make scan`, `make place` | Flow stages through placement, each saving its database in `build/fracturer/` |
| `make ci-place` | CI's placement, without electrical repair |
| `make stitch`, `make tree`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | Scan stitching, clock trees, scan order by clock branch with timing repair, global and detailed routing with repair on the global route, the ECO on the routed database, the final database with its DEF and SPEF, and the GDS |
| `make handoff` | The views for the top in `build/handoff/` from the final database (GDS, abstract, netlists, SPEF and derated Liberty per corner, SDC per mode, pin order), described in the integration notes; `FINAL_VIEWS=` takes a final database copied from another run as it stands |
| `make check-pin-order`, `make check-pin-order-bad` | Pin order file against the abstract, the database and the pin plan, and the bad files that must fail it |
| `make stage-reports STAGE=4_cts` | Timing reports of a stage after placement, in sign-off's views |
| `make signoff` | Every stage to the GDS, the project's own checks and their bad cases, then `signoff run` on the whole design; outside CI. `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make check-clock`, `make check-routing`, `make check-derates` | Own checks of clock slew and skew, trunk layers and free M7 tracks, and derates |
| `make bench` | Top-level bench, every run must end with `BENCH PASS` |
| `make units`, `make model-check` | Unit benches and the model's bench |
| `make early` | `signoff run --early` on the placed database, or on CI's with `PLACED_STAGE=3_1_unrepaired` |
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
| `flow/` | Tcl flow library: settings, synthesis, floorplan, grid, scan swap and stitching, placement, clock trunks balanced by cell choice, routing, final database, hand-off views, reports, checks |
| `scripts/` | The project's own checks (floorplan, clock, routing, derates, pin order, four-state reset, scan shift) and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, supply feed points (generated by `scripts/power_sources.tcl`) and open items |
| `runs/` | Run table and records |
