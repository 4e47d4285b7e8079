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

![Placed block, run r12](doc/images/r12_place.png)

*Placed block from run r12 (commit 65d2a9d): lanes 0 to 3 in blue, cyan,
green and olive from north to south, the vertex buffers at the west end, the
pass 0 seam banks (red, orange) on the north row and pass 1 (purple, pink) on
the south row of the east half, the register file in dark grey, SRAM macros
black. Logic cells lose their unit's name in mapping and are drawn light
grey.*

## Status

The block is **not signed off**, and the RTL is **not frozen**. The
specification, reference model, full RTL, testbench and the flow through
placement run in CI. The clock tree, routing, final views and `make signoff`
with the project's own checks are written. The furthest run (r11, on the RTL
of r09) built and repaired the clock tree and routed globally without
overflow, but its repair after global routing did not finish and it was
stopped before detailed routing, so no routed database, GDS or whole
sign-off run exists yet. `signoff/pending` lists the items that runs have
shown to fail; the checks that need a routed block have not been judged.

Closed since r09: the mutant check passes (28 of 30 at commit 65d2a9d,
27 of 30 at the landing commit), and the crossbar and seam bank paths no
longer fail at placement. Open: timing (the loaders' queue select, and a
clock tree of 570 to 650 ps at SS), the size (about 168,000 cells against
the ceiling of 150,000), throughput (1,642 of 1,900), hold after the tree,
and the whole route and sign-off run.

Targets against measured results. Figures that rest on the SRAM views are
estimates, because those views are typical only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | -150.5 ps WNS, -328 ns TNS, placed, ideal clocks (estimate) | r12 | 65d2a9d |
| | | -237.6 ps WNS, -382 ns TNS, placed, same loader paths | r13 | 2b2fbb8 |
| | | -1,181 ps WNS after the clock tree, before routing (r09 RTL) | r11 | 3efac08 |
| Hold at FF | slack >= 0 | -11.9 ps placed, no tree; 8,423 endpoints failing after the tree, worst -152 ps (r09 RTL) | r12, r11 | 65d2a9d, 3efac08 |
| Shift mode at 100 MHz | setup slack >= 0 | +3,595.9 ps, placed (estimate) | r12 | 65d2a9d |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 167,570 cells at synthesis (168,033 at 2b2fbb8) | r12, r13 | 65d2a9d, 2b2fbb8 |
| Outline | 2:1, 52% utilization | 361.80 x 180.90 um, 51.93% (not fixed) | r12 | 65d2a9d |
| SLVT share | at most 32% of instances | 1.0% | r12 | 65d2a9d |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,642 | bench workload | 65d2a9d |
| Bench | every run passes | 12 of 12 runs pass | make signoff-function | 2b2fbb8 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | make signoff-function | 2b2fbb8 |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.95% of branches, not measured since | signoff --only coverage | 7ad95fe |
| Four-state reset | no control output unknown after reset | passed on the synthesized netlist, not run since | make fourstate | 7ad95fe |
| Clock skew, core | 80 ps | 113.6 ps after the tree, before routing (placement parasitics, r09 RTL) | r11 | 3efac08 |
| Clock slew | 60 ps at every tree pin | 58 pins over after the tree, worst 143.6 ps on the hclk tree | r11 | 3efac08 |
| Trunk share on M5 and M6 | at least 95% | not routed yet | | |
| Data slew | 120 ps | not judged after the tree | | |
| Static IR drop | 2% per rail, fed every 40 um | not run | | |
| DRC, LVS, antennas | clean | not routed yet | | |

The placement of the landing commit's RTL is r13, which CI repeats; r12 is
the same RTL without the last clock gate change, whose placement put the
loader path in another lane. Open items and their causes are in the run
records in `runs/`. The project's own checks that need a routed block
(clock slew and skew, trunk share, free M7 tracks, scan shift, four-state
reset, derates and SLVT share) are in `make signoff`; the derate and SLVT
checks also run in CI.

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
| `flow/` | Tcl flow library: settings, synthesis, floorplan, grid, scan swap and stitching, placement, clock trees with latency balancing, routing, final views, reports, checks |
| `scripts/` | The project's own checks (floorplan, clock, routing, derates, four-state reset, scan shift) and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, supply feed points (generated by `scripts/power_sources.tcl`) and open items |
| `runs/` | Run table and records |
