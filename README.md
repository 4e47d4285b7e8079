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

The block is **not signed off**. The RTL is **frozen** (section below),
with one change since, for a review finding. The last whole sign-off run is
r25, from a clean checkout of 21c139d, on the RTL before the freeze and on
a route stopped after its second pass. Run r26 takes the frozen RTL with
main's grid through the new repair on the global route into detailed
routing; it had not reached its ECO, final views or sign-off run when
these figures were taken (record r26).

What r25 shows, on its RTL and flow:

- Routed and extracted, setup is -53.3 ps at SS on 105 endpoints (the
  sweep's `stage_inverted` into its hold gates and `hold_count`, a lane
  loader's `b_pending` into a sort gate), and hold passes at FF
  (+0.4 ps). Shift passes at both corners.
- 9,199 pins are over the 120 ps data slew at SS, the worst at the scan
  enable of the split clock gates, since no repair ran on routed wires.
- The clock checks pass in both modes at both corners: 59.5 ps worst
  slew, 57.9 ps core skew at SS. The trunk share on M5 and M6 is 76.2%
  against 95%, because 4,842 of the 5,628 tree nets are under 10 um and
  route with the signals.
- Detailed routing left 13,304 violations after two passes, LVS 751
  shorts, and DRC 14 rules beyond a stock block's. The static drop is
  3.50% on VDD and 3.29% on VSS on the old grid, against 2%.
- The verdict: `SIGNOFF FAIL`, 17 checks passed.

What r26 shows so far, on the frozen RTL and main's grid:

- The global route has no overflow (28.93% of resources). On its
  parasitics the tree's repair reads -114.6 ps of setup and -49.6 ps of
  hold. The repair on the global route mends 2,961 slew violations and
  meets setup (0.0 ps) and hold (+2.0 ps at FF) in sign-off's view, in
  14 minutes. The two earlier forms of that repair stalled, since they
  routed each changed net again after every move.
- The detailed router went from 107,131 violations after its first pass
  to 344 after its eleventh, with no Rect Only marker of the trunk rule
  left, and was still running.

What main has since r25, each checked as its commit says:

- RTL at freeze: a six-entry shot pool in each lane (workload 1,900 shots
  per 1,000 cycles), merger gate enables from flops only, and duplicate
  flops merged, so that the RTL-to-netlist proof pairs every register.
- The register port takes a transfer in the first `hclk` cycle after
  `hresetn` rises (design review finding 29); the bench covers it alone
  and in core traffic at four clock phases, and 12 of 12 bench runs,
  mutants (28 of 30, 15 of 20) and coverage (99.51% of lines, 98.79% of
  branches) pass on it.
- Power grid: M8 straps at a quarter of the M9 pitch, M5 straps between
  reserved M7 tracks, and supply via stacks of eight cut rows, whose M6
  landings are 0.60 um against the rule's 0.64 um.
- Flow: repair on the global route's parasitics read from a file, and an
  ECO stage that repairs slew, setup and hold on the extracted routed
  database and routes the changed nets again. On r25's routed database
  the ECO's timer read what sign-off read (-53.27 ps, 9,199 slew pins)
  and its repair met setup and hold there; its routing step was not
  completed on that database.
- Hand-off: `make handoff` builds the views for the top, with derated
  Liberty models and an abstract that leaves the reserved M7 tracks open;
  the pin-order check passes on r25's database and fails on its seven bad
  files.
- Clock tree: the tree stage builds its own trunk of taps and gate copies
  below a halved spine, with skew taken out by each cell's size and Vt.
  On r26's stitched placement it has 268 core trunk nets (r26's tree:
  7,129), 50.3 ps worst clock slew and 36.6 ps core skew on placement
  parasitics, setup met after its repair, and all of its trunk on M5 and
  M6 on the global route (record r28). It has not been detailed-routed.
- CI runs in three lanes with coverage added.

Open: a clean route, routed setup, hold and slew in a sign-off run, the
trunk share, DRC, LVS, IR drop on a routed build with main's grid, and a
whole `make signoff` of the frozen RTL with its `runs/signoff.csv` row.
Every miss stands in `signoff/pending`.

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
estimates, because those views are typical only. Run r25 is the release
run on commit 21c139d (RTL of 21c3920); the other rows name their run and
commit.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | +31.0 ps WNS placed, ideal clocks (estimate) | r25 | 21c139d |
| | | -0.3 ps WNS, -0.4 ps TNS after the tree and repair, placement parasitics (estimate) | r25 | 21c139d |
| | | -56.1 ps WNS, -2.72 ns TNS after global routing, flow's view (estimate) | r25 | 21c139d |
| | | +20.5 ps WNS placed, frozen RTL, ideal clocks (estimate) | make place | 4a05820 |
| | | 0.0 ps WNS, hold +2.0 ps at FF after the repair on the global route, on its parasitics, frozen RTL (estimate) | r26 | flow of 8947a1d |
| Routed timing, both modes | sign-off timing passes | func: setup -53.3 ps at SS on 105 endpoints (-1.27 ns), hold +0.4 ps at FF; shift passes at SS and FF (estimate) | r25 | 21c139d |
| Data slew | 120 ps | 9,199 pins over at SS, worst 298.3 ps; 213 at FF | r25 | 21c139d |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 149,383 cells at synthesis, size check passes | r25 | 21c139d |
| | | 154,100 cells at synthesis, frozen RTL | make synth | 3f47496 |
| Outline | 2:1, 52% utilization | 359.64 x 179.82 um, 51.94%, fixed | make floorplan | 4a05820 |
| SLVT share | at most 32% of instances | 5.0% of the final instances | r25 | 21c139d |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,686 | r25 | 21c139d |
| | | 1,900 (2,251 cycles), frozen RTL | make signoff-function | 3f47496 |
| | | 1,900 (2,251 cycles), with the register port change | make bench | 845ca09 |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | bench, mutants and coverage checks pass | r25 | 21c139d |
| | | 12 of 12 runs, mutants 28 of 30 and 15 of 20, coverage 99.51% of lines and 98.79% of branches | signoff run --only lock,design,bench,mutants,coverage | 845ca09 |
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
| | | 0 overflow, 28.93% of resources, frozen RTL and main's grid | r26 | flow of 8947a1d |
| Detailed routing | no violations | 70,217 after pass 0, 13,304 after pass 1 (of a route stopped there) | r25 | 21c139d |
| | | 107,131 after pass 0, 26,903 after pass 1, 21,783 after pass 2, 344 after pass 10, frozen RTL and main's grid (a route in progress) | r26 | flow of 8947a1d |
| DRC, LVS | clean | DRC: 14 rules beyond a stock block's, on 130 of 648 windows; LVS: 751 shorts | r25 | 21c139d |
| Antennas | clean | N/A, the kit has no antenna rules | r25 | 21c139d |
| Static IR drop | 2% per rail, fed every 40 um | 3.50% on VDD at a clock buffer of lane 3's cutter gates (289.7, 67.8 um), 3.29% on VSS (old grid) | r25 | 21c139d |
| | | 1.32% on VDD, 1.60% on VSS with the new grid, remade on r23's layout, by an analysis kept outside the project (estimate; record r25, section 8) | r23 layout | f9b12c9 |
| Derates in the SDC | 1.11 late on cells, 1.16 on the SRAMs | 8 derates as specified in both modes | r25 | 21c139d |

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
| `make signoff` | Every stage to the GDS, the project's own checks and their bad cases, then `signoff run` on the whole design; outside CI |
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
