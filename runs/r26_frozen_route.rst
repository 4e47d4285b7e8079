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

5 Not run
=========

The run was started too late in the session for the router's last passes,
the ECO, the final views and the sign-off run to end before its close. The
route above is not a result: it is the state of a route in progress.
