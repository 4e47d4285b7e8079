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

![Placed block, run r17](doc/images/r17_place.png)

*Placed block from run r17 (commit 462253c): lanes 0 to 3 in blue, cyan,
green and olive from north to south, the vertex buffers at the west end, the
pass 0 seam banks (red, orange) on the north row and pass 1 (purple, pink) on
the south row of the east half, the register file in dark grey, SRAM macros
black. Logic cells lose their unit's name in mapping and are drawn light
grey.*

## Status

The block is **not signed off**, and the RTL is **not frozen**. The
specification, reference model, full RTL, testbench and the flow through
placement run in CI. The clock tree, routing, final views and `make signoff`
with the project's own checks are written, but no run has yet reached a
routed database, so there is no GDS and no whole sign-off run.
`signoff/pending` lists what runs have shown to fail; the checks that need a
routed block have not been judged.

Closed since r13: placed setup at SS is within 5% of the period (r16 to
r19), the cell count is under the ceiling of 150,000 (148,545 at
synthesis), the tree's skew is within 80 ps before routing (r15), and hold
is met after the tree's hold repair (r15, on the earlier RTL). The RTL on main is
r18's. r19's lane timing changes (-15.0 ps placed) stay on their branch
until their mutant check has run. Open: throughput (1,686 of 1,900),
clock slew at the first trunk buffers, detailed routing (r14 routed with a
trunk width that the kit does not list, and was stopped after three
passes), and the whole sign-off run.

Targets against measured results. Figures that rest on the SRAM views are
estimates, because those views are typical only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | -31.5 ps WNS, -0.91 ns TNS, placed, ideal clocks (estimate) | r18 | 63103c2 |
| | | -15.0 ps WNS, -0.19 ns TNS, placed, lane branch not on main (estimate) | r19 | 051bf76 |
| | | -55.5 ps WNS, -2.04 ns TNS, placed, both branches' base (estimate) | r16 | e744a1a |
| | | -396.4 ps WNS after the tree and hold repair, earlier loader RTL (estimate) | r15 | 34ba40d |
| Hold at FF | slack >= 0 | +8.3 ps after the tree's hold repair, placement parasitics, earlier RTL (estimate) | r15 | 34ba40d |
| Shift mode at 100 MHz | setup slack >= 0 | +3,616.2 ps, placed (estimate) | r16 | e744a1a |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 148,545 cells at synthesis | make synth | 39944d2 |
| Outline | 2:1, 52% utilization | 353.16 x 176.58 um, 52.14% (not fixed) | r16 | e744a1a |
| SLVT share | at most 32% of instances | 1.2% | r16 | e744a1a |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,686 | make signoff-function | e744a1a |
| Bench | every run passes, 12 runs under 40 s | 12 of 12 pass; 51 s in all on a loaded machine | make signoff-function | e744a1a |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 (27 of 30, 15 of 20 at e744a1a) | make signoff-function | 63103c2 |
| Coverage | 90% of lines and branches | 99.58% of lines, 98.96% of branches, on the RTL before the merged units | signoff --only coverage | 9e99fa6 |
| Four-state reset | no control output unknown after reset | passed on the synthesized netlist, not run since | make fourstate | 7ad95fe |
| Clock skew, core | 80 ps | 53.2 ps after the tree, before routing (placement parasitics, earlier RTL) | r15 | 34ba40d |
| Clock slew | 60 ps at every tree pin | 48 core and 8 hclk pins over after the tree, worst 149.3 ps | r15 | 34ba40d |
| Global routing | no overflow | no overflow, 39 minutes | r14 | c495c4d |
| DRC, LVS, antennas | clean | 31,892 router markers after three detailed routing passes, stopped | r14 | c495c4d |
| Trunk share on M5 and M6 | at least 95% | not routed yet | | |
| Data slew | 120 ps | not judged after routing | | |
| Static IR drop | 2% per rail, fed every 40 um | not run | | |

The flow since r14 builds the tree by leaves, repairs hold after it, times
setup after the tree with the test inputs held as sign-off does, estimates
clock wires on M5, and takes the trunk at the kit's listed widths on M5 and
M6; that last change has not been routed yet. Open items and their causes
are in the run records in `runs/`. The project's own checks that need a
routed block (clock slew and skew, trunk share, free M7 tracks, scan shift,
four-state reset, derates and SLVT share) are in `make signoff`; the derate
and SLVT checks also run in CI.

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
| `flow/` | Tcl flow library: settings, synthesis, floorplan, grid, scan swap and stitching, placement, clock trees with latency balancing, routing, final views, reports, checks |
| `scripts/` | The project's own checks (floorplan, clock, routing, derates, four-state reset, scan shift) and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, supply feed points (generated by `scripts/power_sources.tcl`) and open items |
| `runs/` | Run table and records |
