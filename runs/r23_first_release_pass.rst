.. ------------------------------------------------------------------
.. r23_first_release_pass.rst   make signoff from an empty build folder
.. ------------------------------------------------------------------

=================================================
r23 First pass of make signoff from an empty build
=================================================

1 Run
=====

``make signoff THREADS=14 ROUTE_END_ITERATION=2`` was started in a clean
clone of main at commit 0cba08e, with ``build/`` linked to an empty
folder. The RTL is that of 251c6e6, as in r22. Three faults of the flow
stopped or would have stopped it, and each was fixed on main and the run
taken up again from the stage that the fix touched. The content stamps
let every finished stage stand.

.. table:: Restarts of the run

   ============ ============================== ============================================
   Commit       Restart point                  Cause
   ============ ============================== ============================================
   1a91a8a      clock tree (stopped by hand)   KLayout refused the stream's name
                                               ``6_final.gds.part`` (seen on a trial of the
                                               final and GDS stages on r21's database,
                                               fixed in 5bdb650), and make reads its
                                               recipes only once
   e991da5      detailed routing               filler placement stopped with DPL-0050 after
                                               1 h 40 min of routing, and the route was lost
   ============ ============================== ============================================

The last restart kept the global route (``make -o
build/fracturer/5_1_grt.odb``), whose stamp changed only by the filler
list, which global routing does not read, and routed with
``ROUTE_END_ITERATION=0``, the router's first pass alone, so that the
whole sign-off run could end within the session. The clock check's fix of
36d4ab0 (shift mode) was in the checkout before the checks ran.

make passes no ``-o`` to the sub-makes that ``make signoff`` starts for
the own checks, and the slew sizing's change of 87ff1f7 had come with the
last pull, so the first check began to build the tree again. It was
stopped before it wrote anything, and the own checks and ``signoff run``
were then started by hand on the finished database: the checks by a loop
over the same targets with ``-o`` for every stage's output, and the
command as ``signoff run signoff/fracturer.toml --out build/signoff/r23``.

2 Stages
========

Synthesis gave the netlist of r22 again (149,081 cells), and placement
its figures (+36.7 ps at SS on ideal clocks). The stages after it gave:

.. table:: Figures by stage, sign-off's func view unless stated

   ==================== ===================================================================
   Stage                Figures
   ==================== ===================================================================
   Tree (40 min)        3,565 balance buffers, trunk rule on 292 of 5,136 tree nets,
                        core latency 497.2 to 551.6 ps at SS, skew 54.3 ps, worst slew
                        59.1 ps at an SRAM clock buffer's output (placement parasitics)
   Repair (33 min)      1,780 buffers for slew; setup repair on 283 endpoints from
                        -119.3 ps to +0.8 ps (flow view); hold repair on 5,766 endpoints
                        with 9,558 buffers, then -126.9 ps and -0.60 ns at SS, hold
                        +8.5 ps at FF, shift hold +9.4 ps
   Global route         no overflow in 21 min, 27.31% of resources; after it -112.4 ps,
                        -4.45 ns and hold -5.84 ps in the flow's view on its parasitics
   Detailed route       lost run: 74,077, 14,587 and 12,114 violations after passes 0 to 2
                        (1 h 40 min, 14 threads, 30.6 GB)
   ==================== ===================================================================

The shift hold miss of r21 at ``rst_n`` is gone, since the flow's own
view keeps that hold check. The hold repair, allowed to cost setup,
undid most of what setup repair had gained.

3 Setup after the tree
======================

All four worst paths start at the figure stream's ports:

::

   -126.9  fig_tdata[55]  -> u_dist.fig_tready            (marker bit, band end, input stop)
   -103.2  fig_tvalid     -> u_dist.u_pick_gate ENA       (clock gate enable)
    -41.1  u_lane1.u_loader.a_mask[1] -> u_lane1.u_loader.b_pending[4]
    -29.7  fig_tvalid     -> u_dist.u_skid_gate ENA       (clock gate enable)
    -26.3  u_lane3.u_sweep.stage_inverted[80] -> u_lane3.u_sweep.g_hold[2].u_hold_gate ENA

The port's budget is taken from the clock's mean arrival, 540.5 ps at SS
with the late derate, while ``fig_tready``'s flop is clocked at 447.8 ps
with the early one, so the path starts 93 ps behind. Five hold buffers at
the port (about 190 ps at SS) and 380 ps of logic from the four marker
bits through the input stop follow. A gate's enable is checked against
the gate's own clock pin, and the ICG's setup time is 76.5 ps. Both need
the RTL: the band end decided on the registered beat, and no port in a
gate's enable.

4 Routing
=========

The first pass of the lost route left 74,077 violations, against
101,344 in r14, and the Rect Only markers of the trunk rule fell from
23,178 to 1,381 (651 on M5, 730 on M6), which the next passes did not
clear. Most markers are the kit's usual end-of-line and keep-out rules
at M2 pin access.

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    621      0    453      0    185      0     24      0
   EOL                  0      0   4706      0    936      0    466      0     54      0     35      0      6
   Metal Spacing      412      0   2019      0   2526      0    429      0    650      0    432      0      6
   Rect Only            0      0      0      0      0      0      0      0    651      0    730      0      0
   Short                0      1   7300    272   1694     47    596     44    569     20    438      2      2
   eolKeepOut           0      0  26139      0   3121      0   2246      0    269      0    105      0     23

A restart with ``ROUTE_END_ITERATION=1`` was stopped after a minute in
favour of the first pass alone, for time. That run routed one pass in 48
minutes and left the same 74,077 violations,
placed 221,071 fillers and wrote the final views and the GDS.

5 Sign-off run
==============

``signoff run`` on the routed block gave:

.. table:: Sign-off checks of r23

   ============ ======== ================================================================
   Check        Result   Figures and cause
   ============ ======== ================================================================
   size         pass     149,081 cells
   design       pass     14 of 14
   structure    fail     56 constant outputs and 19 unread inputs not listed: the shot
                         records' reserved bits, the dose classes of vertices 1 to 3 and
                         ``ahb_htrans[0]``, which the specification leaves unused
   bench        pass     16 of 16, the 12 runs in 41 s
   coverage     pass     6 of 6
   placement    pass     4 of 4
   grid         pass     7 of 7
   equiv        pass     6 of 6, synthesized against routed netlist
   mutants      pass     2 of 2
   lvs          fail     5,217 shorts, from the one-pass route
   gatesim      pass     24 of 24 on the routed netlist
   power        pass     4 of 4
   drc          fail     19 rules beyond a stock block's on 130 of 648 windows, many at
                         x 139 to 155 um, y 29 to 47 um on M4 to M6 (bends, width and
                         spacing of wide wires)
   crossings    fail     the read data register is named ``response_inverted`` since it
                         holds the inverse, so its qualified entry matched nothing
   rtl          fail     7,682 of 31,270 registers and 32 of 896 SRAM inputs not proved
                         against the RTL, 72 RTL and 60 netlist registers without a
                         partner (u_xbar.chosen_lane, u_lane0.u_sweep.arrival_valid);
                         cause not yet read
   ir           fail     3.14% on VDD, 3.19% on VSS against 2%, worst at the vertex
                         buffer SRAMs of lanes 2 and 0 (22 mV)
   macros       pass     11 of 11
   timing       fail     func at SS: setup -94.9 ps; at FF: hold -1.9 ps; shift at SS:
                         setup +3,588.8 ps, hold +18.4 ps; shift at FF not read when
                         this was written; 8,543 pins over 120 ps of slew at SS
   ============ ======== ================================================================

The routed worst paths, from sign-off's reports (timing/func/SS and FF):

::

   setup SS  -94.9  fig_tvalid -> u_dist.u_pick_gate ENA
   setup SS  -91.5  fig_tdata[55] -> u_dist.fig_tready
   setup SS  -78.7  u_lane1.u_loader.a_mask[1] -> u_lane1.u_loader.b_pending[4]
   setup SS  -61.6  u_lane2.u_loader.b_pending[0] -> u_lane2.u_loader.pair_inverted[80]
   hold  FF   -1.9  u_lane2.u_edges.entry_y_upper[173] -> u_lane2.u_edges.g_entry[22].y_upper[13]
   slew  SS  294.8  u_lane2.u_edges.entry_rank[16] SI (limit 120)

Routing took 32 ps off the tree's worst path (-126.9 ps). The first two
are removed by main's distributor (21c3920). The slew misses stand
because the flow repairs nothing on routed wires (``route_repair`` is 0
since r11).

Equivalence, the gate-level simulation and the mutant check pass on the
routed netlist, so the scan swap and stitching, the tree's cells and the
repair kept the function. The crossing entry now names
``response_inverted``.

6 Own checks
============

::

   check_clock: func  slow  clk   46945 pins  worst slew   60.5 ps at clkbuf_sram_u_lane1_u_vbuf_u_macro/Y  over 60 ps: 4
   check_clock: func  slow  clk    31011 sinks  arrival 483.2 to 552.7 ps  skew 69.5 ps (limit 80)
   check_clock: func  fast  clk   46945 pins  worst slew   51.7 ps at u_bank2.decide_word\[56\]$_DFF_P_/CLK  over 60 ps: 0
   check_clock: func  fast  clk    31011 sinks  arrival 307.1 to 353.5 ps  skew 46.4 ps (limit 80)
   check_routing: clk  trunk 5134 nets   30293.0 um  on M5/M6 83.5% (limit 95%)  M2 1140.8, M3 1756.4, M4 2011.3, M5 11305.4, M6 14000.5, M7 78.6
   check_routing: M7  1840 reserved tracks, 947 routed segments, 19 on reserved tracks
   check_vt: 6_final.odb  R 49735  L 125494  SL 6105  SLVT 3.4% (limit 32%)
   check_derates: func passed, 8 derates as specified
   check_floorplan: all 70 items passed
   fourstate: PASS every control output known and at its idle value after reset
   scan_shift: PASS 16 chains

Of the bad cases, the three derate cases and the two layout cases failed
their checks as they must. The four-state bad case did not build its bad
netlist on this synthesis:

::

   fourstate-bad: FAIL no pin of the gate before \u_merge0.shot_tvalid$_SDFFE_PN0P_ is fed by core_rst_n through buffers

so the check's own failure on a bad input was not seen on this run. The
scan shift bad case broke chains 3, 5 and 9, and exactly those failed.

Shift mode reads the same slews and skew as func. The four pins over the
slew limit are SRAM clock buffers' outputs, 0.3 to 0.5 ps over, which the
tree's sizing did not read (fixed in 87ff1f7). The trunk share misses
because the tree nets under 10 um route as signals, and every tree net
counts toward the share. Where the 19 M7 pieces on reserved tracks come
from was not read.

7 Next
======

- A route that the router finishes: more passes, with the trunk's wide
  wires around x 140 to 155 um read first.
- The trunk share: the short tree nets on the clock layers, judged at
  global routing.
- The structure check's unused bits listed with their reasons.
- The shot streams' ready inputs into the mergers' output gates.
