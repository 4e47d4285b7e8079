.. ------------------------------------------------------------------
.. r26_frozen_route.rst   frozen RTL, new grid, repair on routed wires
.. ------------------------------------------------------------------

===========================================================
r26 Frozen RTL with the new grid and repair on routed wires
===========================================================

1 Run
=====

``make signoff THREADS=10`` in a fresh clone of main at commit 6dc1629,
with ``build/`` linked to an empty folder into which the frozen RTL's
synthesis (1_synth.v and its content stamp, identical to a new synthesis
of 3f47496) had been copied. The RTL is that of 3f47496, before the
register port change of 8ad8703. The flow commits that followed during the
run were taken into the run's clone one by one (cff92b9, 48da60b, 73b81b2,
a316a3b and the file name fix of 8947a1d), and make went on from the stage
that each changed. The grid is main's, with the via stacks of ef410ca.

2 Stages up to the global route
===============================

Figures are in sign-off's func view at SS unless stated.

.. table:: Figures by stage

   ==================== ========== ============================================================
   Stage                Time       Figures
   ==================== ========== ============================================================
   Floorplan, scan      1 min      359.64 x 179.82 um, 51.94% of the core after the swap,
                                   33,470 scan flops, 20 synchronizer flops kept plain,
                                   1,873 of 5,619 M7 tracks reserved, 2,210 supply via stacks
                                   with 0.60 um landings on M6
   Placement            8 min      12,981 buffers for slew in 7,086 nets
   Tree                 24 min     7,129 tree nets, 1,772 balance buffers, latest core sinks
                                   458.4 to 489.0 ps at SS (placement RC), trunk rule on 139
   Repair               24 min     2,377 buffers for slew, setup repair on 352 endpoints to
                                   +0.02 ps, 2,848 hold buffers, then -24.5 ps and -0.11 ns
                                   TNS after legalization, hold +10.0 ps
   Global route         8 min      no overflow, 28.93% of resources; on its parasitics
                                   -114.6 ps, -4.52 ns and hold -49.6 ps (flow's view)
   Repair on the route  14 min     2,961 slew violations, 3,060 buffers; setup -61.9 ps to
                                   +0.57 ps by 121 cells (113 to a faster Vt); 739 hold
                                   buffers to +10.0 ps; after the incremental route setup
                                   0.0 ps, hold +2.0 ps in sign-off's view
   ==================== ========== ============================================================

The worst hold path on the global route's parasitics before its repair ran
from a lane 0 hold entry into a lane 1 edge list entry's scan input
(-34.8 ps at FF). Its capture clock passed a gate copy whose clock output
had 69 ps of slew on the routed estimate (36.5 ps and 50.4 ps through the
copy and its first buffer), where the tree had been sized on placement
parasitics. The trunk rework takes this up.

3 Repair on the global route
============================

Repair on the global route's parasitics had been off since r11. Two forms
of it stalled here and were stopped:

- With ``global_route -start_incremental`` before the repairs and the
  parasitics estimated in the session, slew repair had printed only its
  first line after 20 minutes.
- With the repairs outside the incremental route, as the platform's own
  flow orders them, slew repair again had not ended after 30 minutes.

In both, the parasitics were estimated in the session, so the resizer
routed each changed net again after every move. The global route now
writes its parasitics as SPEF, one file a corner, with its database, and
``flow/route_repair.tcl`` reads both in a session of its own, with the
incremental route open. A changed net is then timed without wire until the
router draws it, which the 10% slew margin allows for. Slew repair took
about two minutes, setup repair one and hold repair three. Without the
repair (a copy of the run that stopped after its global route) setup read
-114.6 ps, -4.52 ns and hold -49.6 ps on the same route.

4 Detailed route
================

The router ran on ten threads beside other work (load about 20 on 15
cores), at 30.4 GB after its first pass and 32.4 GB after its second. Its
first two passes, against r25's on the old grid and RTL:

.. table:: Router violations by pass

   ============ ========== ========== ============================================
   Pass         r25        r26        r26's largest classes
   ============ ========== ========== ============================================
   0            70,217     107,131    M2 end-of-line keep-out 34,815, M2 short
                                      12,944, M2 end of line 6,587, M3 keep-out
                                      7,510, M4 keep-out 5,229, V3 cut spacing 1,751
   1            13,304     26,903     M2 keep-out 8,487, M4 keep-out 2,591, M3
                                      keep-out 2,226, M2 short 2,034, M2 end of
                                      line 1,947, M3 spacing 1,795
   2            not run    21,783     M2 keep-out 6,672, M4 keep-out 2,209, M3
                                      keep-out 1,788, M2 short 1,668, M2 end of
                                      line 1,484, M3 spacing 1,411
   3            not run    3,270
   4            not run    1,381
   5            not run    817
   6            not run    678        M2 keep-out 117, M4 keep-out 105, M2 short
                                      81, M3 keep-out 78, M3 short 47, M2 end of
                                      line 34, V3 cut spacing 17
   7            not run    570
   8            not run    441
   9            not run    344
   10           not run    147
   15           not run    62
   20           not run    19
   25           not run    9
   30           not run    3
   32           not run    0
   ============ ========== ========== ============================================

Pass 0 took 36 minutes, pass 1 33 and pass 2 26, and the later passes,
which work only where markers are left, about three minutes each. The
route converged after 33 passes in 3 h 26 min, at a peak of 32.4 GB, with
no violation left and no antenna violation (``check_antennas``; the kit's
LEF has no antenna rules). Pass 6 left no Rect Only marker of the trunk
rule. The last markers, nine from pass 21 to 26 and three from pass 29 to
31, took the router's stubborn-tile passes. Rect Only markers of the trunk
rule on M5 and M6 fell from 753 to 350 in pass 1 and 341 in pass 2. The
counts of passes 7 to 10 were read too early in the first form of this
record; the table gives the router's log. 214,017 fillers were placed.

5 ECO on the routed database
============================

The ECO stage read the route's extracted parasitics at both corners. Its
timer read setup -42.2 ps and -1.04 ns in the func view at SS, hold -0.5 ps,
and 2,231 pins over the 120 ps slew limit, 1,953 of them at 120 to 132 ps,
213 at 132 to 150 ps and 65 above (the worst 262.5 ps). Its repair put 953
buffers on 739 nets and resized 124 cells for slew, met setup (+0.16 ps)
with 94 resized cells, 85 of them to a faster Vt, and hold with 21
buffers. Legalization moved 1,186 cells by at most 10.4 um, and the wires
of 1,258 of the 2,232 changed nets were removed.

Its detailed route was stopped after five passes, at 39,658, 9,028, 6,845,
4,212 and 3,279 violations and a peak of 41.5 GB, since at that rate it
would not have ended in time for a sign-off run in the session. The new
cells land on routed wires, so the router ripped up much of their
neighbourhood. The ECO is therefore untested to its end. The fix that
followed is in the repair on the global route, which now keeps 25% of the
slew limit in hand (b572e07), so that the ECO has far fewer pins to mend.

6 Final views and sign-off
==========================

The final stage, the GDS and ``make signoff`` then ran on the route as it
stood: the stopped ECO's database was set aside and the routed database
was copied in its place (``5_3_eco.odb`` equal to ``5_2_route.odb``). The
sign-off command ran with ``--record`` in place of the plain run that make
starts, so that runs/signoff.csv holds this first whole run of the frozen
RTL.

.. table:: Sign-off checks of r26

   ============================== ======== ===========================================
   Check                          Result   Figures
   ============================== ======== ===========================================
   design, size, bench, coverage  pass     bench 16 of 16 runs
   mutants, equiv, gatesim        pass
   rtl, structure                 pass     every register and SRAM input proved
   crossings, macros, placement   pass
   grid, power, parasitics        pass
   corners, clocks, sdc           pass
   constrained, exceptions        pass
   drc                            pass     no class beyond a stock block's, 130 of
                                           648 windows; 68,340 markers in 18 rules
                                           that stock blocks break too
   lvs                            pass     metal and vias traced to the cells' pins
   antenna                        n/a      the kit has no antenna rules
   slack                          open     func setup -42.2 ps at SS on 69 endpoints,
                                           -1.05 ns; hold -0.5 ps at FF, one endpoint,
                                           both modes
   electrical                     open     slew: 2,231 pins over at SS, 65 at TT, 56
                                           at FF, worst 262.5 ps at _177241_/A2
   ir                             open     2.30% on VDD (16.1 mV at a clock buffer of
                                           lane 0's loader, 31.2, 133.7 um) and 2.30%
                                           on VSS
   routing                        pass     6 of 7 items; only the stale row failed
   goals                          pass     workload 1,900, outline goals
   record                         written  16 figures in runs/signoff.csv
   ============================== ======== ===========================================

The verdict was ``SIGNOFF FAIL fracturer (not signed off): 21 passed;
failed: routing, drc, lvs, record; open: ir, slack, electrical``, after 2 h
54 min. Routing, DRC, LVS and record failed only on their pending rows,
which stood from r25 and under which nothing failed any more, so the rows
were removed. The record gives 32,276 um2 of cell area and 106.98 mW. The M6
landings of the grid's via stacks (M6.W.2, 124 markers in r25) are gone.
The drop map at 20 um resolution peaks at 16.1 mV west of and between the
four vertex buffer SRAMs (x 20 to 60 um) and reaches 13 mV over the seam
banks (x 180 to 260 um), where the M5 and M6 straps stop at the macros.
The worst setup path runs from ``u_lane1.u_sweep.g_queue[0].
entry_inverted[53]`` into the enable of an edge list gate copy
(``u_lane1.u_edges.g_entry[27].u_gate.u_cell_split2``).

The project's own checks, run by make beside it:

.. table:: Own checks of r26

   ======================= ======== ===============================================
   Check                   Result   Figures
   ======================= ======== ===============================================
   check-clock             fail     171.7 ps of clock slew at SS at
                                    ``clkbuf_0_u_lane1.u_edges.g_entry[29].u_gate.
                                    u_cell_split1_gclk/A``, 9 pins over 60 ps; 96.5
                                    ps at FF, 4 over; core skew 170.2 ps at SS and
                                    86.9 ps at FF; hclk 30.1 ps
   check-routing           fail     trunk 74.5% (clk, 7,127 nets, 35,623.7 um) and
                                    78.1% (hclk) on M5 and M6; 0 of 2,974 M7 pieces
                                    on the 1,873 reserved tracks
   check-vt-final          pass     SLVT 6.1% of 192,549 cells
   check-derates           pass     8 derates in each mode
   check-floorplan         pass     70 of 70 items
   fourstate               pass
   scan-shift              pass     16 of 16 chains
   bad cases               pass     each bad case fails its check
   ======================= ======== ===============================================

The pin-order check and its bad case joined ``make signoff`` after r26's
flow was taken, so they did not run on r26, and neither did ``make
handoff``.

The clock slew and skew come from the same leaf net that failed trial 7's
global route in record r29: the gate copy ``u_lane1.u_edges.g_entry[29].
u_gate.u_cell_split1`` clocks registers in two groups 25 um apart, and the
route took the net round the edge lists. Main now cuts clusters at such
gaps (65a1ba7).

