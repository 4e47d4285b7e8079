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

![Routed block, run r35](doc/images/r35_final.png)

*Routed block from run r35 (commit e0477f9, after its ECO and Vt swap), drawn by `make picture
PICTURE_STAGE=6_final`: lanes 0 to 3 in blue, cyan, green and olive from
north to south, the vertex buffers at the west end, the pass 0 seam banks
(red, orange) on the north row and pass 1 (purple, pink) on the south row
of the east half, the register file in dark grey, SRAM macros black. Logic
cells lose their unit's name in mapping and are drawn light grey, as are
the fillers.*

## Status

The block is **not signed off**: two targets are missed, and each stands
in `signoff/pending`. Release 1.0 is not cut.

Run r35 is the present layout, at commit e0477f9. It is `make signoff
SIGNOFF_FLAGS=--record THREADS=12` in a clone of main begun with an empty
build folder at 541ccb5 and continued from the stage that changed at
ccc8cc5, 8de5c29 and e0477f9 (record r35). The sign-off command's verdict
on it is `SIGNOFF OPEN fracturer (not signed off): 27 passed; open: goals;
not applicable: frozen, antenna, rebuilt, levels, faults, record`. Every
check of the command passes but the throughput goal, with setup +7.9 ps
at SS and hold +7.8 ps at FF, no pin over 120 ps (worst 117.2 ps), DRC,
LVS, routing, and a static drop of 1.30% on VDD and 1.39% on VSS at
83.7 mW (estimates). The project's own checks pass but the trunk share.
`signoff run --release`, which allows no open item, was not run on r35.

The two open items:

- Throughput: the workload run draws the reference workload for seeds
  1 to 20, and the least figure is 1,797 shots per 1,000 cycles against
  1,900 (median 1,883.5, 17 draws below). The fixed dealing order loads
  the lanes unevenly, and a band end then drains one lane alone.
- Trunk share: 90.0% of the core trunk on M5 and M6 against 95% (`hclk`
  97.4%), missed by three clock trees.

r35 is the first layout with the repairs of two defects found in run
r33 (design review, findings 20 and 32):

- A corner piece on a stripe line could leave as a seam sliver narrower
  than the sliver threshold, against the requirements' invariant "No seam
  sliver narrower than the sliver threshold leaves the block". From
  85d2b77 on, a corner piece leaves on the pass on which it is no seam
  sliver. The bench fails on any seam sliver on either stream and has the
  30 x 50 rectangle and the L shape as directed cases, and the clipper
  unit bench checks the same. On the cutter before the repair eight of
  the twelve bench runs fail.
- r33's shift-mode SDC held `scan_en` at 1, and OpenSTA passes no clock
  through a kit clock gate whose SE is held high, so the hand-off's shift
  view left the gated registers unclocked (37,746 unconstrained endpoints
  on r35's placement). From 541ccb5 on, `scan_en` is free in the shift
  mode, and CI's `check-sdc` reads the shift view that the hand-off writes
  and fails on the old constraints. The shift SDC of r35's hand-off, read
  back in OpenSTA with the netlist and each corner's parasitics, leaves no
  endpoint unconstrained and gives the hold figure in the targets table.

r35's first sign-off, before the Vt swap stage, read setup -6.7 ps at
SS on 7 endpoints and two port slews over 120 ps. The flow's Vt swap
stage (`flow/vt_swap.tcl`, from e0477f9) gives the cells of those paths
and the two ports' output buffers a faster Vt of the same size on the
routed database, which keeps every wire: 9 cells. It runs in every run
after the ECO, so no ECO script or patch stands outside the flow.

A CI trial (`.ci/run` in a clean clone of de147e6 with an empty `HOME`)
passed all 13 steps in 958 s.

## RTL freeze

The RTL is frozen at commit 3f47496, with four lanes. Its netlist has
154,100 cells at synthesis, and its cells after the scan swap and the
twelve SRAM macros fill 51.94% of the fixed core. Later RTL changes need a
reason from a report, a review or a failing test, written in the commit.
Two have been made: the register port bridge leaves its reset with the
`hresetn` pin (commit 8ad8703, design review finding 29), which adds three
cells to the bridge, and the cutter sends a corner piece to the pass on
which it is no seam sliver (85d2b77, finding 20). r35's synthesis of the
repaired RTL has 155,041 cells (r33 154,369), and its floorplan reads
52.08% utilization.

The outline was sized for 52% starting utilization and is a setting
(`die_size`) from here on.

| Item | Size | Area |
|---|---|---|
| Die | 359.64 x 179.82 um | 64,670.5 um2 |
| Core | 355.32 x 175.50 um | 62,358.7 um2 |

## Targets

Targets against measured results on run r35 at commit e0477f9, which
has the frozen RTL with the register port change (8ad8703) and the
corner piece repair (85d2b77). Figures on paths through the SRAMs, and
the power and drop, rest on the SRAM views, which are typical only, and
are estimates. Older figures are in the run records.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | +7.9 ps WNS in func on extracted parasitics, sign-off's slack check passes (estimate) | r35 | e0477f9 |
| Hold at FF, both modes | slack >= 0 | +7.8 ps in func and shift in sign-off; the hand-off's shift SDC read back with the netlist and the FF parasitics gives +7.71 ps (estimate) | r35 | e0477f9 |
| Data slew | 120 ps | no pin over at SS or FF in either mode (worst 117.2 ps at SS); no capacitance or fanout violation; sign-off's electrical check passes | r35 | e0477f9 |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 155,041 cells at synthesis, size check passes | r35 | e0477f9 |
| Outline | 2:1, 52% utilization | 359.64 x 179.82 um, 52.08% | r35 | e0477f9 |
| SLVT share | at most 32% of instances | 3.0% of the final instances | r35 | e0477f9 |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,797, the least of 20 draws (seed 8; 1,910 at most, median 1,883.5), in `signoff/pending`; sign-off's goals check is open on it | r35 | e0477f9 |
| No seam sliver leaves the block | none on either stream | none in sign-off's bench (16 of 16 items), which fails on any seam sliver on either stream | r35 | e0477f9 |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | bench 16 of 16, mutants and coverage pass | r35 | e0477f9 |
| Equivalence, gate-level simulation | pass | both pass on the routed netlist (gatesim 24 of 24) | r35 | e0477f9 |
| RTL against the routed netlist | proved | passes | r35 | e0477f9 |
| Clock-domain crossings, structure | pass | both pass | r35 | e0477f9 |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | r35 | e0477f9 |
| Scan shift | every chain shifts | 16 of 16 chains pass on the final database | r35 | e0477f9 |
| Shift SDC | every register clocked | no unconstrained endpoint in the hand-off's shift SDC read back in OpenSTA | r35 | e0477f9 |
| Clock skew, core | 80 ps | 45.9 ps at SS, 40.4 ps at FF | r35 | e0477f9 |
| Clock slew | 60 ps at every tree pin | 59.2 ps worst at SS, 51.4 ps at FF, both modes | r35 | e0477f9 |
| Trunk share on M5 and M6 | at least 95% | 90.0% core (267 nets, 10,637.9 um), 97.4% hclk, in `signoff/pending` | r35 | e0477f9 |
| Free M7 tracks | no block wire on them | 0 of 296 M7 segments on the 1,873 reserved tracks | r35 | e0477f9 |
| Global routing | no overflow | 0 overflow, 26.47% of resources | r35 | 541ccb5 |
| Detailed routing | no violations | 0 after 45 passes, and 0 after the ECO's 45 passes; sign-off's routing check passes | r35 | e0477f9 |
| DRC, LVS | no class beyond a stock block's; clean | DRC passes on 130 of 648 windows; LVS passes (metal traced to the cells' pins, since the kit has no device deck) | r35 | e0477f9 |
| Antennas | clean | N/A, the kit has no antenna rules | r35 | e0477f9 |
| Static IR drop | 2% per rail, fed every 40 um | 1.30% on VDD, 1.39% on VSS at 83.7 mW (estimate) | r35 | e0477f9 |
| Derates in the SDC | 1.11 late on cells, 1.16 on the SRAMs | 8 derates as specified in both modes | r35 | e0477f9 |
| Pin order | every port once, on its edge and layer, in order | 645 pins, all 14 items pass | r35 | e0477f9 |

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
| `make stitch`, `make tree`, `make cts`, `make grt`, `make route`, `make eco`, `make vt-swap`, `make final`, `make gds` | Scan stitching, clock trees, scan order by clock branch with timing repair, global and detailed routing with repair on the global route, the ECO on the routed database, the Vt swaps on the ECO's route, the final database with its DEF and SPEF, and the GDS |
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
| `doc/` | Specification, interface reference, design review, verification plan, integration notes, release notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` simulation models of the SRAM macros and two kit cells |
| `model/` | Reference model that predicts every shot |
| `tb/` | Top-level testbench and the scan shift bench |
| `tests/` | Unit benches, the model's bench, and bad cases of the project's own checks |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | Tcl flow library: settings, synthesis, floorplan, grid, scan swap and stitching, placement, clock trunks balanced by cell choice, routing, final database, hand-off views, reports, checks |
| `scripts/` | The project's own checks (floorplan, clock, routing, derates, pin order, four-state reset, scan shift) and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, supply feed points (generated by `scripts/power_sources.tcl`) and open items |
| `runs/` | Run table and records |
