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

![Placed block, run r04](doc/images/r04_place.png)

*Placed block from run r04 (commit 6bf48cb): lanes 0 to 3 in blue, cyan,
green and olive from north to south, the vertex buffers at the west end, the
pass 0 seam banks (red, orange) on the north row and pass 1 (purple, pink) on
the south row of the east half, the register file in dark grey, SRAM macros black. Logic cells
lose their unit's name in mapping and are drawn light grey.*

## Status

The block is **not signed off**. The specification, reference model, full RTL,
testbench and the flow through placement are in place. The RTL is not frozen.
The block is 4.5 times its planned size, misses timing after placement
(the core reset's fan-out across the die is the worst path), and the workload
is under half its throughput goal, so RTL work comes before clock tree,
routing and sign-off.

Targets against measured results. Figures that rest on the SRAM views are
estimates, because those views are typical only.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, aged | 850 MHz, setup slack >= 0 | -333.6 ps WNS, -502 ns TNS, placed, estimated wires (estimate) | r04 | 6bf48cb |
| Hold at FF | slack >= 0 | -12.8 ps, placed, no clock tree (estimate) | r04 | 6bf48cb |
| Shift mode at 100 MHz | setup slack >= 0 | -476.3 ps, port to port through the reset bypass | r04 | 6bf48cb |
| Size | about 50,000 cells, locked ceiling 100,000 | 225,028 cells at synthesis | r04 | 6bf48cb |
| Outline | 2:1, 52% utilization | 380.16 x 190.08 um, 52.05% | r04 | 6bf48cb |
| SLVT share | at most 32% of instances | 0.9% | r04 | 6bf48cb |
| Throughput | at least 1,900 shots per 1,000 cycles | 937 | bench workload | 6bf48cb |
| Bench | every run passes | 12 of 12 runs pass | r04 (CI) | 6bf48cb |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r04 (CI) | 6bf48cb |
| Clock slew, skew, trunk share | 60 ps, 80 ps, 95% on M5 and M6 | not built yet | | |
| Data slew | 120 ps | not judged before the clock tree | | |
| Static IR drop | 2% per rail | not run | | |
| DRC, LVS, antennas | clean | not routed yet | | |

The figures come from run r04, a run of `.ci/run` on a clean checkout of
commit 6bf48cb; later commits change only documents. Open items and their
causes are in the run records in `runs/` (r04 for the present state). The
items that fail are not yet in `signoff/pending`, because no whole sign-off
run has been made.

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
| `make synth`, `make floorplan`, `make scan`, `make place` | Flow stages, each saving its database in `build/fracturer/` |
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
| `flow/` | Tcl flow library: settings, synthesis, floorplan, grid, scan swap, placement, reports, checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table and records |
