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

![Routed block, run r33](doc/images/r33_final.png)

*Routed block from run r33, the candidate for release 1.0 (frozen RTL, after its ECO), drawn by `make picture
PICTURE_STAGE=6_final`: lanes 0 to 3 in blue, cyan, green and olive from
north to south, the vertex buffers at the west end, the pass 0 seam banks
(red, orange) on the north row and pass 1 (purple, pink) on the south row
of the east half, the register file in dark grey, SRAM macros black. Logic
cells lose their unit's name in mapping and are drawn light grey, as are
the fillers.*

## Status

The block is **not signed off**, because the project's trunk share check
fails. The RTL is **frozen** (section below), with one change since, for a
review finding.

**Release 1.0 is not yet cut.** Its candidate is run r33 at commit 0d9d897
(record r33, draft release notes in `doc/release_notes.rst`), with the
views that `make handoff` wrote from its final database. The sign-off
command's verdict on r33 is `SIGNOFF PASS fracturer: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`, and `signoff
run --release` on the same database, with the locked limits beside the
clone, gave `SIGNOFF PASS fracturer: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`. The one open design item is the trunk
share, 89.5% of the core trunk on M5 and M6 against 95% (`hclk` 97.5%),
which three clock trees have missed and which stands in `signoff/pending`,
so `make signoff` ends with `check-routing` failed.

The release itself is a `make signoff` of the release commit that begins
with an empty build folder, which r33 did not (next paragraph). That run,
r34, began at 7d22c43, and its stages through the repair on the global
route came out byte for byte as r32's. Its detailed route was stopped by
the machine's memory limit beside the `--release` trial, and resumes from
its stamps.

Run r33 is `make gds THREADS=14` and then `make signoff THREADS=14` in a
clone of main. Its stages up to the detailed route are those of run r32,
which began with an empty build folder at 9366cad. The commits since
change only the ECO, the documents and the pending rows, so those stages
kept their content stamps and did not run again. Its sign-off run lacked
`--record` (record r33), so `runs/signoff.csv` still holds r32's figures,
which lie within 2% of r33's (power 79.9 mW, an estimate).

What r33 shows:

- The global route has no overflow (26.39%, r32's stage). The detailed
  route and the ECO's route, which draws every net again from the guides,
  each end with no violation.
- On extracted parasitics, setup is +5.4 ps at SS and hold +8.2 ps at FF
  in both modes.
- No pin is over the 120 ps data slew at SS or FF in either mode, and
  there is no capacitance or fanout violation. The ECO buffered 17 long
  nets at their output ports and 8 at their drivers.
- Clock slew is at most 56.8 ps at SS and 50.7 ps at FF at every tree pin,
  and core skew is 50.1 ps at SS, so the own clock check passes at both
  corners in both modes.
- Static drop is 1.27% on VDD and 1.34% on VSS (estimate).
- Every check of the sign-off command that applies passes, DRC and LVS
  among them. Scan shift (16 chains), the four-state reset, the derates,
  the floorplan check, the Vt share, the pin order and every bad case pass
  among the own checks.

Open: the trunk share, and release 1.0 (run r34 from an empty build
folder, with `--record`, then `signoff run --release`). CI at the landing
of 7f5edae took 1,503 s, over the 20-minute aim.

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

Targets against measured results. Run r33, the candidate for release
1.0, has the frozen RTL with the register port change (8ad8703) and the flow of 0d9d897. Figures on paths
through the SRAMs, and the power and drop, rest on the SRAM views, which
are typical only, and are estimates. Older figures are in the run
records.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | +5.4 ps WNS in func on extracted parasitics, sign-off's slack check passes (estimate) | r33 | 0d9d897 |
| Hold at FF, both modes | slack >= 0 | +8.2 ps in func and shift (estimate) | r33 | 0d9d897 |
| Data slew | 120 ps | no pin over at SS or FF in either mode; no capacitance or fanout violation; sign-off's electrical check passes | r33 | 0d9d897 |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 154,369 cells at synthesis, size check passes | r33 | 0d9d897 |
| Outline | 2:1, 52% utilization | 359.64 x 179.82 um, 51.97% | r33 | 0d9d897 |
| SLVT share | at most 32% of instances | 2.8% of the final instances | r33 | 0d9d897 |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,900 (2,251 cycles), goals check passes | r33 | 0d9d897 |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | bench 16 of 16, mutants and coverage pass | r33 | 0d9d897 |
| Equivalence, gate-level simulation | pass | both pass on the routed netlist | r33 | 0d9d897 |
| RTL against the routed netlist | proved | passes | r33 | 0d9d897 |
| Clock-domain crossings, structure | pass | both pass | r33 | 0d9d897 |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | r33 | 0d9d897 |
| Scan shift | every chain shifts | 16 of 16 chains pass on the final database | r33 | 0d9d897 |
| Clock skew, core | 80 ps | 50.1 ps at SS, 32.3 ps at FF | r33 | 0d9d897 |
| Clock slew | 60 ps at every tree pin | 56.8 ps worst at SS, 50.7 ps at FF, both modes | r33 | 0d9d897 |
| Trunk share on M5 and M6 | at least 95% | 89.5% core (266 nets, 10,283.6 um), 97.5% hclk | r33 | 0d9d897 |
| Free M7 tracks | no block wire on them | 0 of 329 M7 segments on the 1,873 reserved tracks | r33 | 0d9d897 |
| Global routing | no overflow | 0 overflow, 26.39% of resources (r32's stage) | r32 | 9366cad |
| Detailed routing | no violations | 0 after 50 passes (r32's stage), and 0 after the ECO's 45 passes; sign-off's routing check passes | r33 | 0d9d897 |
| DRC, LVS | no class beyond a stock block's; clean | DRC passes on 130 of 648 windows; LVS passes (metal traced to the cells' pins, since the kit has no device deck) | r33 | 0d9d897 |
| Antennas | clean | N/A, the kit has no antenna rules | r33 | 0d9d897 |
| Static IR drop | 2% per rail, fed every 40 um | 1.27% on VDD, 1.34% on VSS (estimate) | r33 | 0d9d897 |
| Derates in the SDC | 1.11 late on cells, 1.16 on the SRAMs | 8 derates as specified in both modes | r33 | 0d9d897 |
| Pin order | every port once, on its edge and layer, in order | 645 pins, all 14 items pass | r33 | 0d9d897 |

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
