.. ------------------------------------------------------------------
.. r35_repairs.rst   layout of the corner and shift SDC repairs
.. ------------------------------------------------------------------

==============================================
r35 Layout of the corner and shift SDC repairs
==============================================

1 Run
=====

Run r35 builds the block with the two repairs found in r33 (design
review, findings 20 and 32): the cutter sends a corner piece to the pass
on which it is no seam sliver (85d2b77), and the shift mode leaves
``scan_en`` free (541ccb5). It is ``make signoff SIGNOFF_FLAGS=--record
THREADS=12`` in a clone of main with an empty build folder, begun at
541ccb5 and restarted twice from the stage that stopped (sections 2 and
6), then continued from the new Vt swap stage at e0477f9 after its first
sign-off (sections 9 and 10). Twelve threads leave three cores for the benches that ran beside
it.

2 The tree stage's stop
=======================

The first start stopped in the clock tree stage after the slew sizing of
the clustered drivers::

    clock_trunk: clk  slew   1573 drivers, registers 367.5 to 418.6 ps, worst slew 50.0 ps, 0 resized
    Error: cts.tcl, 45 key "BUFx8_ASAP7_75t_SL" not known in dictionary

The skew step fits a delay line for each cell that a driver may take, but
only for its skew choices (BUFx2 to BUFx24 without BUFx8, BUFx10 and
BUFx16f), and then reads the line of each driver's present cell. On the
repaired RTL's placement the slew ladder left one leaf driver at BUFx8
SLVT, which r32's placement never did. The fit now covers every ladder
size as well, and a driver or trunk cell keeps its present cell among its
options (ccc8cc5). Where every present cell lies among the choices, as in
r32, the choice is as before. The run went on from the tree stage at
ccc8cc5, with the stages before it kept by their stamps.

3 Flow to the detailed route
============================

The table compares r35 with r32, the last run from an empty folder on the
RTL before the repairs.

.. table:: r35 and r32 to the detailed route

   ============================== ============================== ==============================
   Stage                          r32 (9366cad)                  r35 (541ccb5, tree on ccc8cc5)
   ============================== ============================== ==============================
   Synthesis                      154,369 cells                  155,041 cells
   Floorplan                      51.97%                         52.08%
   Scan                           16 chains, 2,226 to 2,227      the same
                                  core flops
   Tree                           1,577 drivers, registers       1,577 drivers, registers
                                  381.4 to 418.1 ps, worst       372.7 to 415.3 ps, worst
                                  slew 50.1 ps                   slew 50.2 ps
   Global route                   0 overflow, 26.39%, core       0 overflow, 26.47%, core
                                  trunk 100% on M5 and M6        trunk 100% on M5 and M6
                                  (266 nets, 12,053.8 um)        (267 nets, 12,343.3 um)
   Clock leaf step                128, 20, 1 stepped             124, 8, 0 stepped
   Repair on the global route     8,236 slew violations, 6,303   8,249 slew violations, 6,285
                                  resized, 5,240 buffers; setup  resized, 5,342 buffers; setup
                                  0.0 ps, hold -14.8 ps          0.0 ps, hold -15.3 ps
   ============================== ============================== ==============================

Setup read -40.1 ps (-1,062 ps in all) on the global route before its
repair. The hold figure after the repair comes from the stage report's
re-estimated global-route parasitics, as in r29 to r32, while the repair
itself reads the global route's extraction; the ECO's timer reads hold on
the extracted detailed route.

4 The shift view on r35's placement
===================================

``flow/check_sdc.tcl`` in the shift mode's sign-off view, the one that
the hand-off writes, was run on r35's ``3_place.odb`` once with the
constraints of c3f46a8 and once with those of 541ccb5::

    c3f46a8  check_sdc: shift (signoff view) FAILED
               check_setup: Warning: There are 37746 unconstrained endpoints.
    541ccb5  check_sdc: shift (signoff view) passed

5 Detailed route
================

The detailed route began at 01:23 on twelve threads and ended with no
violation after 45 passes, in 1 h 12 min, at a peak of 30.8 GB. Its
passes read 90,705, 16,926, 13,844, 590, 25, 12, 12 and then 6 until the
last, which read 0 (r32: 85,924 and 15,501 in the first two). It drew
1,387,420 um of wire and 2,297,601 vias (r32: 1,383,573 um and 2,287,689).

6 The ECO's stop
================

The ECO's timer on the extracted route, before any repair, read::

    eco: before
    wns max -69.62
    tns max -486.38
    worst slack min 1.90
    eco: before 56 slew, capacitance and fanout violations

against r32's -19.0 ps, -99.2 ps, +0.13 ps and 77. The worst endpoint was
``u_bank2.g_slot[1].valid`` among 14. The slew step buffered 29 nets at
their output ports and 8 at their drivers and sized up one buffer, with
none left, and the setup repair then stopped in its fifth pass::

    0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -69.619 | -20801.5 | -486.4 | 14 | u_bank2.g_slot\[1\].valid$_SDFFE_PN0P_/D
    5* |  0 |  4 | 0 | 0 | 1 | +0.0% | -35.858 | -20645.3 | -202.0 | 14 | u_bank2.g_slot\[1\].valid$_SDFFE_PN0P_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Two scratch copies of the ECO up to its setup repair ran side by side on
the routed database. With ``-verbose`` the error came again after the same
pass. With ``-skip_buffer_removal`` the repair ended at +11.9 ps with no
violating endpoint, by 17 Vt swaps, 2 upsizes and 2 pin swaps. Buffer
removal merges two nets under the incremental global route, whose router
then finds no segment at a moved pin. r33's ECO had removed one buffer
without the error. The ECO's setup repair now skips buffer removal
(8de5c29), and ``make signoff`` went on from the ECO at that commit.

7 The ECO
=========

The ECO at 8de5c29 read the same first view (section 6). The table
compares its repair with r33's.

.. table:: The ECO's repair in r33 and r35

   ============================ ============================== ==============================
   Step                         r33 (7f5edae)                  r35 (8de5c29)
   ============================ ============================== ==============================
   Before repair                setup -19.0 ps, hold +0.13 ps, setup -69.6 ps, hold +1.90 ps,
                                77 slew, capacitance and       56 slew, capacitance and
                                fanout violations              fanout violations
   Clock leaf drivers           none to a faster Vt            2 to a faster Vt
   Slew repair                  45 violations, 30 buffers,     54 violations, 27 buffers,
                                3 resized                      1 resized
   Long nets                    26 over 108 ps: 17 buffered    38 over 108 ps: 29 buffered
                                at the port, 8 at the driver,  at the port, 8 at the driver,
                                1 sized up, none left          1 sized up, none left
   Setup                        14 Vt swaps, 1 buffer          17 Vt swaps, 2 upsized, 2 pin
                                removed, +10.3 ps              swaps, +11.9 ps, no buffer
                                                               removed
   Hold                         109 buffers, +10.0 ps          113 buffers at 112 endpoints
   Cells placed                 168, at most 7.9 um            181, at most 4.0 um
   ============================ ============================== ==============================

The router drew every net again from the guides and ended with no
violation after 45 passes (90,730, 16,961, 13,959, 516, 24, 14, 14, then
6 until the last), in 1 h 10 min on twelve threads, at a peak of 37.4 GB,
with 1,387,113 um of wire and 2,298,039 vias. The final database and the
GDS followed at 04:38.

8 Sign-off and own checks
=========================

The sign-off command and the own checks began at 04:41 on the GDS of
8de5c29, and the command ended at 06:14 (5,580 s) with::

    SIGNOFF FAIL fracturer (not signed off): 25 passed; failed: slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_shots_per_kcycle=1797 bench_cycles=2417 synth_cells=1.5503e+05 die_area_um2=64670 core_area_um2=62359 cell_area_um2=28759 wire_length_um=1.3871e+06 power_mw=83.708 period_ns=1.176 setup_slack_ns=-0.006735 hold_slack_ns=0.007766 timed_endpoints=1.7381e+05 exceptions=9 excepted_endpoints=534 max_delays_ns=17.812 die_aspect=2

The goals check is open on the throughput row of ``signoff/pending``. The
rows for the two misses below were written after the run began, so the
run reads them as failed. Its figures are in ``runs/signoff.csv``. The
command's lines::

    PASS  lock, size, structure, design, bench (16 of 16), placement, equiv,
          coverage, crossings, rtl, mutants, lvs, grid, gatesim (24 of 24),
          drc, macros, power, parasitics, corners, ir, exceptions,
          constrained, clocks, sdc, routing
    FAIL  electrical   11 of 13 items passed, 2124 s
            fail slew/func/SS: 2 pins over; worst shot0_tdata[31] 0.1341 ns (at most 0.12), shot0_tdata[35] 0.1202 ns (at most 0.12)
            fail slew/shift/SS: the same two pins
    FAIL  slack        44 of 45 items passed, 2140 s
            fail setup/func/SS: -0.006735 ns (at least 0), u_bank2.u_ram_hi.u_macro/rd_out[3] to u_bank2.g_slot[1].valid$_SDFFE_PN0P_/D; 7 of 69171 endpoints miss, by 0.0365 ns in all

The timing reports give hold +7.8 ps at FF in both modes and setup
+3.11 ns at SS in shift. The static drop is 1.30% on VDD and 1.39% on VSS
(r33: 1.27% and 1.34%), an estimate, at 83.7 mW (r33: 79.9 mW), the
power of the workload run's twenty draws.

The worst setup path runs from the SRAM's read (252.9 ps with the SRAM
derate) through a compare chain of XOR, XNOR and OR4 and OR5 gates, most
of them LVT, and two chains of wire buffers, to the slot's valid bit. Each
port over the slew limit is driven by an RVT BUFx4 output buffer over
7.5 to 10 fF of wire and the 10 fF port load, and neither net was among
those that the ECO took as over 108 ps before its route. Both misses can
be mended by a Vt swap on the routed database, which keeps every wire.
Both stand in ``signoff/pending``.

.. table:: Own checks on r35

   ============================ ==============================================
   Check                        Result
   ============================ ==============================================
   Clock slew and skew          worst 59.2 ps at SS and 51.4 ps at FF in both
                                modes; core skew 45.9 ps at SS, 40.4 ps at FF
   Trunk layers                 core 90.0% on M5 and M6 (267 nets,
                                10,637.9 um), ``hclk`` 97.4%: fails
   Free M7 tracks               0 of 296 segments on the 1,873 reserved tracks
   Vt share                     SLVT 3.0%
   Derates, floorplan           8 derates in each mode; 70 of 70 items
   Four-state reset, scan shift pass; 16 of 16 chains
   Pin order                    645 pins, 14 of 14 items
   Bad cases                    every bad case fails its check
   ============================ ==============================================

The shift SDC that ``make handoff`` wrote from r35, read back in OpenSTA
with the netlist and each corner's parasitic file, leaves no endpoint
unconstrained, and gives hold +7.71 ps at FF and setup +3,109.85 ps at SS.

9 The Vt swap stage
===================

Both misses of section 8 lie on cells whose footprint has a faster twin:
the kit's R, L and SL views of one cell differ only in their implant
layers, so a swap keeps every pin and wire. ``flow/vt_swap.tcl`` (from
e0477f9) extracts the ECO's database, times it with the sign-off
constraints, and gives the cells of each setup path under 3 ps, slowest
first, and the driver of each pin within 2% of 120 ps the next faster
Vt of its own size. A swap on a hold path under 2 ps at FF would be
undone. The session writes the list of swaps, and ``flow/final.tcl``
applies it to the ECO's database and places the fillers again, since the
extraction in the swap session drops the router's patches. The stage runs
in every run after the ECO. On r35's ECO database::

    vt_swap: before setup    -6.7 ps, hold    8.4 ps, 5 pins near the slew limit, 0 cells swapped
    vt_swap: setup round 1, 7 endpoints under 3 ps, 7 cells swapped
    vt_swap: slew round 1, 3 drivers swapped
    vt_swap: slew round 2, 1 drivers swapped
    vt_swap: 0 hold endpoints under 2 ps, 0 swaps undone
    vt_swap: after  setup     7.9 ps, hold    8.4 ps, 0 pins near the slew limit, 9 cells swapped

The flow's timer read the same -6.7 ps as the sign-off before the swaps,
since both read an extraction by the same rules (the one net compared,
``shot0_tdata[31]``, has the same network in both parasitic files). The swaps were two OR gates
on the compare chain, an AO22, four wire buffers, and the output buffers
of ``shot0_tdata[31]`` (BUFx4 R to SL) and ``shot0_tdata[35]`` (R to L).
A scratch timing of the sign-off's own database put ``shot0_tdata[31]``
at 134.1 ps with the RVT buffer, 121.8 ps with LVT and 114.7 ps with SLVT.
Filler placement after the swaps placed 238,317 fillers and
``check_placement`` passed.

10 Sign-off after the swaps
===========================

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` went on from the new
stage at e0477f9, with the rows of the two misses taken out of
``signoff/pending``. The command ended after 5,719 s with::

    SIGNOFF OPEN fracturer (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_shots_per_kcycle=1797 bench_cycles=2417 synth_cells=1.5503e+05 die_area_um2=64670 core_area_um2=62359 cell_area_um2=28759 wire_length_um=1.3871e+06 power_mw=83.709 period_ns=1.176 setup_slack_ns=0.007883 hold_slack_ns=0.007766 timed_endpoints=1.7381e+05 exceptions=9 excepted_endpoints=534 max_delays_ns=17.812 die_aspect=2

and ``make signoff`` with ``signoff: failed: check-routing``, the trunk
share, which stands in ``signoff/pending``. The table compares the timing
reports of the two sign-off runs.

.. table:: Sign-off on r35 before and after the Vt swaps

   ============================ ======================== ========================
   Figure                       8de5c29                  e0477f9
   ============================ ======================== ========================
   Setup, func, SS              -6.7 ps (7 endpoints)    +7.9 ps
   Setup, shift, SS             +3,110.0 ps              +3,110.0 ps
   Hold, func and shift, FF     +7.8 ps                  +7.8 ps
   Worst data slew, SS          134.1 ps                 117.2 ps
   Power                        83.7 mW                  83.7 mW
   Drop, VDD and VSS            1.30%, 1.39%             1.30%, 1.39%
   ============================ ======================== ========================

The worst setup path is now a clock gate enable in lane 2's edge list,
from ``u_lane2.u_sweep.state[1]`` to ``u_lane2.u_edges.g_entry[0].u_gate``
(+7.9 ps), and the worst slew pin a scan enable buffer's input
(``scan_enable_leaf_375/A``, 117.2 ps). The own checks read as in
section 8: clock slew 59.2 ps at SS and 51.4 ps at FF, core skew 45.9 ps
and 40.4 ps, trunk share 90.0% (fails), 0 of 296 M7 segments on reserved
tracks, SLVT 3.0%, 8 derates a mode, floorplan 70 of 70, four-state reset,
scan shift 16 of 16 chains, pin order 14 of 14, and every bad case fails.

The views that ``make signoff`` wrote for its pin order check (run r35,
commit e0477f9) were read back in OpenSTA: the netlist, each corner's
parasitic file and each mode's SDC leave no endpoint unconstrained and give
setup +7.88 ps at SS and hold +7.71 ps at FF in func, and setup
+3,109.85 ps and hold +7.71 ps in shift. ``signoff run --release``, which
allows no open item, was not run, because the goals check is open.
