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

![Placed block, run r22](doc/images/r22_place.png)

*Placed block from run r22 (commit 75d3e13), drawn by `make picture`:
lanes 0 to 3 in blue, cyan, green and olive from north to south, the
vertex buffers at the west end, the pass 0 seam banks (red, orange) on the
north row and pass 1 (purple, pink) on the south row of the east half, the
register file in dark grey, SRAM macros black. Logic cells lose their
unit's name in mapping and are drawn light grey. The lanes spread east
well past the middle while the east third stays nearly empty, which the
run records connect with the crowded global routes of r20.*

## Status

The block is **not signed off**, and the RTL is **not frozen**. The
specification, reference model, full RTL, testbench and the flow through
placement run in CI. No run has yet reached a routed database, so there is
no GDS and no whole sign-off run. The last pass (r20) ended at global
routing, which did not converge. `signoff/pending` lists what runs have
shown to fail; the checks that need a routed block have not been judged.

Since r19 the lane timing changes are on main with their full mutant check,
the bench runs in about a quarter fewer cycles, and the distributor's dose
pick no longer depends on the marker bit, so setup at SS is met after
placement (r22, +36.7 ps on ideal clocks). The tree flow now gives repeaters
to drivers at their largest size, which cleared the clock pins' long wires
(r20), balances from the root down so that a clock gate's clock stays late
with its registers, brings the SRAM clock pins 50 ps ahead of the registers
for their hold, and keeps the trunk rule for tree nets of 30 um or more.
Global routing routes the clock leaves and short tree nets as signals.
These tree and routing changes were run through the tree, its repair and
global routing (r21), not yet routed in detail.

Global routing of r21's tree converged with no overflow in 24 minutes at
60% utilization, where r20 had not. Open: detailed routing, setup
after the tree (r21 -291.3 ps, -188.0 ps beyond the dose pick paths, at
port paths and clock gate enables), the
whole sign-off run, throughput (1,686 of 1,900 on main; 1,900 on the
throughput branch, whose synthesis gives 154,001 cells, over the ceiling),
and RTL freeze.

Targets against measured results. Figures that rest on the SRAM views are
estimates, because those views are typical only. Main's RTL is that of
251c6e6.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | +36.7 ps WNS, 0 TNS, placed, ideal clocks (estimate) | r22 | 75d3e13 |
| | | -48.7 ps WNS, -0.63 ns TNS, placed, before the dose pick change (estimate) | r21 | 6d577f3 |
| | | -310.4 ps WNS, -29.3 ns TNS after the tree and repair, r18's RTL (estimate) | r20 | 7c42b1a |
| | | -291.3 ps WNS, -7.5 ns TNS after trial 4's tree and repair, 161 failing endpoints; -188.0 ps at `fig_tready` outside the dose pick paths that r22 removes (estimate) | r21 | 629865a |
| Hold at FF | slack >= 0 | +8.5 ps after the tree's hold repair, placement parasitics (estimate) | r21 | 629865a |
| Shift mode at 100 MHz | setup and hold slack >= 0 | setup +3,643.3 ps, hold -14.4 ps at `rst_n` after the tree, since given to the flow's hold repair and not rerun (estimate) | r21 | 629865a |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 149,081 cells at synthesis | r22 | 75d3e13 |
| Outline | 2:1, 52% utilization | 353.16 x 176.58 um, 51.92% (not fixed) | r22 | 75d3e13 |
| SLVT share | at most 32% of instances | 1.2% | r22 | 75d3e13 |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,686 | make signoff-function | e237e94 |
| Bench | every run passes, 12 runs under 40 s | 12 of 12 pass; 45 s in all under a load of about 12, 33 to 38 s with less | make signoff-function | e237e94 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | make signoff-function | e237e94 |
| Coverage | 90% of lines and branches | 99.49% of lines, 98.76% of branches | signoff --only coverage | 1b0a9bc |
| Four-state reset | no control output unknown after reset | passed on the synthesized netlist | r22 | 75d3e13 |
| Clock skew, core | 80 ps | 76.3 ps after the tree, before routing, with the SRAM clock pins 50 ps early (placement parasitics) | r21 | 629865a |
| Clock slew | 60 ps at every tree pin | no pin over after the tree, worst 59.2 ps core and 32.8 ps hclk, before routing (placement parasitics) | r21 | 629865a |
| Global routing | no overflow | 0 overflow, 27.95% of resources used, 24 min | r21 | 629865a |
| DRC, LVS, antennas | clean | not routed since r14 | r14 | c495c4d |
| Trunk share on M5 and M6 | at least 95% | not routed yet | | |
| Data slew | 120 ps | 265 ps worst after the tree's repair, before routing | r20 | 7c42b1a |
| Static IR drop | 2% per rail, fed every 40 um | not run | | |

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
| `flow/` | Tcl flow library: settings, synthesis, floorplan, grid, scan swap and stitching, placement, clock trees with latency balancing, routing, final views, reports, checks |
| `scripts/` | The project's own checks (floorplan, clock, routing, derates, four-state reset, scan shift) and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, supply feed points (generated by `scripts/power_sources.tcl`) and open items |
| `runs/` | Run table and records |
