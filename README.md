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

![Routed block, run r23](doc/images/r23_final.png)

*Routed block from run r23, drawn by `make picture PICTURE_STAGE=6_final`:
lanes 0 to 3 in blue, cyan, green and olive from north to south, the
vertex buffers at the west end, the pass 0 seam banks (red, orange) on the
north row and pass 1 (purple, pink) on the south row of the east half, the
register file in dark grey, SRAM macros black. Logic cells lose their
unit's name in mapping and are drawn light grey, as are the fillers.*

## Status

The block is **not signed off**, and the RTL is **not frozen**. The
specification, reference model, full RTL, testbench and the flow through
placement run in CI. Run r23 took `make signoff` from an empty build
folder through every stage to a GDS and through the whole sign-off run, on
the RTL of 251c6e6 and the flow of e991da5. Its detailed routing had the
router's first pass only, so its route is dirty, and the figures below show
every class of failure of a first pass. The restarts and how the run was
taken up again are in its record.

What r23 found, and what main has since:

- Setup after the tree missed at the figure stream's ports, into
  `fig_tready` and into clock gate enables. Main's distributor
  (21c3920) takes no figure input into either, and clock gates larger
  than one register cluster are now copied for each cluster, which took
  the tree's latest sink 36 ps earlier (r24).
- Hold repair allowed to cost setup took setup from +0.8 ps to -126.9 ps.
  It now keeps setup, and r24's tree then needed 4,047 hold buffers
  against 9,558, with -52.5 ps left at SS, all on port paths.
- Routed, sign-off's timing read -94.9 ps at SS and -1.9 ps of hold at
  FF, and 8,543 pins over the data slew limit, since no repair runs on the
  routed wires yet.
- Four SRAM clock buffers were 0.3 to 0.5 ps over the 60 ps limit once
  routed. The tree's sizing now reads the buffers' own output pins.
- Routing: one pass left 74,077 violations, 5,217 shorts in LVS and 19
  failing DRC rules, many of them at the trunk's wide wires. The trunk
  share on M5 and M6 was 83.5%, and 19 wire pieces lay on reserved M7
  tracks.
- The structure check wants the reserved bits of the shot records and the
  unread figure and AHB inputs listed with their reasons.
- The static drop is 3.2% against 2%, worst at the vertex buffer SRAMs,
  and sign-off's RTL-to-netlist proof leaves 7,682 registers unproved
  around 72 RTL registers that it could not pair, which is not yet read.
- The four-state check's bad case found no place for its fault in this
  netlist, so that check was not seen to fail on this run.

The RTL is not frozen, because these runs still call for RTL changes,
among them the lane loaders' pending paths. Open: routing to a clean
database, the trunk share, the reserved tracks, the throughput goal on
main (1,686), and RTL freeze. The throughput branch reaches 1,900, and
its size check passes at 142,030 cells, buffers and ties aside, of 153,969
in all. On that branch the shot streams' ready inputs no longer reach the
mergers' gates, which has not yet been through the tree.

Targets against measured results. Figures that rest on the SRAM views are
estimates, because those views are typical only. The r23 figures come from
the release run on main's RTL of 251c6e6; main's RTL is now that of
21c3920.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | +36.7 ps WNS, 0 TNS, placed, ideal clocks (estimate) | r23 | e991da5 |
| | | -126.9 ps WNS, -0.60 ns TNS after the tree and repair, placement parasitics (estimate) | r23 | e991da5 |
| | | -112.4 ps WNS, -4.45 ns TNS after global routing, flow's view (estimate) | r23 | e991da5 |
| | | -52.5 ps WNS, -0.18 ns TNS after the tree and repair with split gates, placement parasitics (estimate) | r24 | db78e44 |
| | | -2.7 ps WNS, -12.0 ps TNS, placed, ideal clocks, at a lane loader's b_pending, on the throughput branch (estimate) | make place | 4f3d827 |
| Hold at FF | slack >= 0 | +8.5 ps after the tree's repair (r23); +7.3 ps with split gates (r24), placement parasitics (estimate) | r23, r24 | e991da5, db78e44 |
| Shift mode at 100 MHz | setup and hold slack >= 0 | setup +3,596.4 ps, hold +9.4 ps after the tree's repair, placement parasitics (estimate) | r23 | e991da5 |
| Routed timing, both modes | sign-off timing passes | func: setup -94.9 ps at SS (`fig_tvalid` into the pick gate, then `fig_tready` and lane loader paths), hold -1.9 ps at FF in the edge lists; shift: setup +3,588.8 ps and hold +18.4 ps at SS, FF not read when this was written; 8,543 pins over the 120 ps data slew at SS (estimate) | r23 | e991da5 |
| Size | about 50,000 cells; sign-off ceiling 1.5 x 100,000 | 149,081 cells at synthesis; size check passes | r23 | e991da5 |
| | | 153,969 cells at synthesis on the throughput branch, 142,030 buffers and ties aside; size check passes | signoff run --only size | 4f3d827 |
| Outline | 2:1, 52% utilization | 353.16 x 176.58 um, 51.92% (not fixed) | r23 | e991da5 |
| SLVT share | at most 32% of instances | 3.4% of the final instances | r23 | e991da5 |
| Throughput | at least 1,900 shots per 1,000 cycles | 1,686 | make signoff-function | e237e94 |
| | | 1,900 on the throughput branch (2,251 cycles) | signoff run --only lock,design,bench,mutants | 4f3d827 |
| Bench | every run passes, 12 runs under 40 s | 16 of 16 bench items pass; the 12 runs took 41 s | r23 | e991da5 |
| Mutants | 26 of 30, 14 of 20 in control | mutants check passes | r23 | e991da5 |
| Coverage | 90% of lines and branches | coverage check passes | r23 | e991da5 |
| Equivalence, gate-level simulation | pass | both pass on the routed netlist | r23 | e991da5 |
| Four-state reset | no control output unknown after reset | passed on the synthesized netlist | r23 | e991da5 |
| Scan shift | every chain shifts | 16 of 16 chains pass on the final database | r23 | e991da5 |
| Clock skew, core | 80 ps | 69.5 ps at SS on the routed parasitics, 46.4 ps at FF | r23 | e991da5 |
| Clock slew | 60 ps at every tree pin | 60.5 ps worst at SS, 4 SRAM clock buffer outputs over; 51.7 ps at FF; hclk 25.8 ps | r23 | e991da5 |
| Global routing | no overflow | 0 overflow, 27.31% of resources used, 21 min | r23 | e991da5 |
| Detailed routing | no violations | 74,077 after the router's first pass (of a route stopped there) | r23 | e991da5 |
| DRC, LVS | clean | DRC: 19 rules fail beyond a stock block's, on 130 of 648 windows; LVS: 5,217 shorts | r23 | e991da5 |
| Antennas | clean | N/A, the kit has no antenna rules | r23 | e991da5 |
| Static IR drop | 2% per rail, fed every 40 um | 3.14% on VDD, 3.19% on VSS, worst at the vertex buffer SRAMs; grid check passes | r23 | e991da5 |
| RTL against the routed netlist | proved | 7,682 registers and 32 SRAM inputs not proved, 72 RTL registers without a partner; synthesized against routed proves | r23 | e991da5 |
| Trunk share on M5 and M6 | at least 95% | 83.5% core, 84.7% hclk | r23 | e991da5 |
| Free M7 tracks | no block wire on them | 19 of 947 M7 pieces on reserved tracks | r23 | e991da5 |
| Derates in the SDC | 1.11 late on cells, 1.16 on the SRAMs | 8 derates as specified in both modes | r23 | e991da5 |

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
