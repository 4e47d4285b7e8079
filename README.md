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

![Placed block, run r09](doc/images/r09_place.png)

*Placed block from run r09 (commit 7ad95fe): lanes 0 to 3 in blue, cyan,
green and olive from north to south, the vertex buffers at the west end, the
pass 0 seam banks (red, orange) on the north row and pass 1 (purple, pink) on
the south row of the east half, the register file in dark grey, SRAM macros
black. Logic cells lose their unit's name in mapping and are drawn light
grey.*

## Status

The block is **not signed off**, and the RTL is **not frozen**. The
specification, reference model, full RTL, testbench and the flow through
placement run in CI. The clock tree, routing, final views and `make signoff`
with the project's own checks are written, and the clock tree has been built
and judged on a placed database (r06), but no run has yet reached a routed
GDS: the first full pass (r08) stopped in global routing, which had not
converged when the run was ended. No whole sign-off run has been made, so
`signoff/pending` lists only the items that runs have shown to fail.

The block is 3.5 times its planned size and above the sign-off ceiling of
150,000 cells, misses timing after placement, and reaches 85% of the
throughput goal. Those three are the next RTL work, before the outline is
fixed at RTL freeze.

Targets against measured results. Figures that rest on the SRAM views are
estimates, because those views are typical only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | -421.2 ps WNS, -441 ns TNS, placed, estimated wires (estimate) | r09 | 7ad95fe |
| Hold at FF | slack >= 0 | -12.6 ps, placed, no clock tree (estimate) | r09 | 7ad95fe |
| Shift mode at 100 MHz | setup slack >= 0 | +3,770.8 ps, placed (estimate) | r09 | 7ad95fe |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 175,132 cells at synthesis | r09 | 7ad95fe |
| Outline | 2:1, 52% utilization | 361.80 x 180.90 um, 51.97% (not fixed) | r09 | 7ad95fe |
| SLVT share | at most 32% of instances | 1.0% | r09 | 7ad95fe |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,610 | r09 (bench workload) | 7ad95fe |
| Bench | every run passes | 12 of 12 runs pass | r09 (CI) | f1ae15f |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (fails), 18 of 20; listed in signoff/pending | r09 (CI) | f1ae15f |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.95% of branches (1,857 of 1,865 and 850 of 859) | signoff --only coverage | 7ad95fe |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist (Icarus) | make fourstate | 7ad95fe |
| Clock skew, core | 80 ps | 94 ps before routing (slow corner, placement parasitics) | r06 | 2bd152f |
| Clock slew | 60 ps at every tree pin | 62 pins over before routing | r06 | 2bd152f |
| Trunk share on M5 and M6 | at least 95% | not routed yet (clock nets are held to M5 and M6) | | |
| Data slew | 120 ps | not judged before the clock tree | | |
| Static IR drop | 2% per rail | not run | | |
| DRC, LVS, antennas | clean | not routed yet | | |

The placement figures come from run r09, `make place` on the RTL of commit
7ad95fe, which a run of `.ci/run` on a clean checkout of the landing commit
(same RTL and flow) repeated. Later commits change the testbench and
documents only. Open items and their causes are in the run records in
`runs/`. The project's own checks that need a routed block (clock slew and
skew, trunk share, free M7 tracks, scan shift, four-state reset, derates and
SLVT share) are in `make signoff`; the derate and SLVT checks also run in CI.

## Build and test

The project needs the machine's EDA tools where they lie: the `signoff`
command (the project's sign-off, never wrapped or copied), OpenROAD, Yosys
with `read_slang`, OpenSTA, Verilator 5, Icarus Verilog, KLayout and the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, plus `jq` and Tcl.
`build/` holds every result and is never committed.

The test command is `make ci`. It runs the reference model's own bench, the
unit benches, the top-level bench, `signoff run --only
lock,design,bench,mutants`, the flow through placement with its constraint,
layout, Vt and floorplan checks, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, M failed`.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make scan`, `make place` | Flow stages through placement, each saving its database in `build/fracturer/` |
| `make stitch`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | Scan stitching, clock trees, global and detailed routing, final views (netlist, SPEF, abstract, Liberty per corner) and the GDS |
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
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table and records |
