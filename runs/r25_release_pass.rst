.. ------------------------------------------------------------------
.. r25_release_pass.rst   make signoff from a clean checkout, RTL freeze
.. ------------------------------------------------------------------

=================================================
r25 make signoff from a clean checkout, RTL freeze
=================================================

1 Run
=====

``make signoff THREADS=14 ROUTE_END_ITERATION=1`` ran once, without a
stop or a restart, in a fresh clone of main at commit 21c139d with
``build/`` linked to an empty folder. Its RTL is that of 21c3920 (the
distributor's input stage), and its flow has the split clock gates and
the hold repair that keeps setup (r24). ``ROUTE_END_ITERATION=1`` gives
the detailed router two passes, so that the whole run ended within the
session. This is the RTL that is frozen (section 6).

``make signoff`` now starts the sign-off command beside the own checks,
since its timing group alone took over an hour in r23.

2 Stages
========

Every stage ran on 14 threads. Figures are in sign-off's func view unless
stated.

.. table:: Figures by stage

   ==================== ========== ============================================================
   Stage                Time       Figures
   ==================== ========== ============================================================
   Synthesis            7 min      149,383 cells, 28,760 um2
   Floorplan, scan      1 min      353.16 x 176.58 um, 51.96% of the core after the swap,
                                   31,068 scan flops, 20 synchronizer flops kept plain
   Placement            8 min      11,154 buffers for slew; +31.0 ps WNS at SS on ideal clocks,
                                   hold -11.9 ps at FF before the tree
   Scan stitching       < 1 min    16 chains, core chains 2,065 to 2,066 flops
   Tree                 23 min     306 gates copied into 1,465 more, 878 balance buffers,
                                   latest core sink 497.1 ps at SS (placement RC), trunk rule
                                   on 126 of 5,630 tree nets
   Repair               18 min     2,137 buffers for slew; setup repair on 216 endpoints to
                                   0.0 ps (flow view); 5,928 hold buffers; then -0.3 ps and
                                   -0.4 ps TNS at SS, hold +8.7 ps at FF, shift hold +9.3 ps;
                                   188,227 instances, 37,284 um2 (62%)
   Global route         8 min      no overflow, 27.07% of resources; -56.1 ps, -2.72 ns and
                                   hold -5.3 ps in the flow's view on its parasitics
   Detailed route       50 min     70,217 violations after pass 0, 13,304 after pass 1;
                                   211,530 fillers; 30.3 GB peak
   Final views, GDS     12 min     netlist, SPEF (181,306 nets), abstract, Liberty per corner,
                                   GDS
   ==================== ========== ============================================================

The tree and its repair left setup 52 ps better than r24 and 127 ps
better than r23, with the distributor's port paths gone. The tree needed
878 balance buffers against r24's 2,596, since the builder's latest sinks
already lay within 75 ps of each other.

3 Timing
========

Routed and extracted, sign-off's timing (timing/func/SS and FF) reads:

::

   setup SS  -53.3  u_lane0.u_sweep.stage_inverted[139] -> u_lane0.u_sweep.hold_count[1]
   setup SS  -47.0  u_lane0.u_sweep.stage_inverted[139] -> u_lane0.u_sweep.g_hold[0].u_hold_gate split copy 3
   setup SS  -33.3  u_lane1.u_loader.b_pending[0]       -> u_lane1.u_loader.g_sort[2].u_sort_gate
   hold  FF   +0.4  u_lane2.u_loader.b_edge[23]         -> u_lane2.u_loader.data_inverted[23]
   slew  SS  298.3  u_lane2.u_edges.g_entry[30].u_gate split copy 5, pin SE (limit 120)

105 of 64,873 endpoints miss setup at SS, by 1.27 ns in all. Shift mode
passes at both corners. The sweep's path was the placed design's worst
too (+31.0 ps on ideal clocks), and its hold gates are copies from the
gate split, whose enables now carry the path. The gate copies share the
scan enable net with their original, and the worst slew pins are their SE
pins. 9,199 pins miss the data slew at SS, 213 at FF.

4 Routing
=========

.. table:: Detailed routing against r23

   ======================== ============ ============
   Figure                   r23          r25
   ======================== ============ ============
   Violations after pass 0  74,077       70,217
   Violations after pass 1  14,587       13,304
   LVS shorts (sign-off)    5,217        751
   DRC rules over stock     19           14
   ======================== ============ ============

Most of the remaining violations are end-of-line keep-outs at M2 pin
access (5,223) and M3 spacing (1,221), the kit's usual rules, and 310
Rect Only markers of the trunk rule on M5 and M6. The DRC markers of
M6.W.2 ('Max. vertical width of M6') stand at the same coordinates as in
r23. The one read (x 153.85, y 36.56 um) is the M6 fill patch, 1.54 um
tall, that the grid generator puts into each supply via stack from an M5
strap to M8. It is a fault of the grid, not of the route.

5 Sign-off run
==============

.. table:: Sign-off checks of r25

   ============ ======== ================================================================
   Check        Result   Figures and cause
   ============ ======== ================================================================
   size         pass     149,383 cells
   design       pass     14 of 14
   structure    open     56 constant and 19 unread port bits, listed with reasons on main
                         (d044f02) after this run's checkout
   bench        pass     16 of 16
   coverage     pass     6 of 6
   placement    pass     4 of 4
   equiv        pass     6 of 6, synthesized against routed netlist, with the gate copies
   grid         pass     7 of 7
   mutants      pass     2 of 2
   lvs          open     751 shorts
   drc          open     14 rules beyond a stock block's on 130 of 648 windows
   gatesim      pass     24 of 24
   crossings    pass     every crossing listed; only its pending row, stale, failed
   macros       pass     11 of 11
   parasitics   pass     3 of 3
   electrical   open     9,199 pins over the data slew at SS
   slack        open     setup -53.3 ps at SS; hold and shift pass
   corners      pass     11 of 11
   power        pass     4 of 4
   rtl          open     7,682 of 31,275 registers, 32 of 896 SRAM inputs, 69 RTL and 58
                         netlist registers without a partner
   ir           fail     3.50% on VDD at a clock buffer east of the middle (289.7, 67.8 um),
                         3.29% on VSS at a lane 1 flop (234.0, 120.4 um), against 2%
   sdc, clocks  pass     23, 16, 19 and 3 items
   constrained,
   exceptions
   routing      fail     29 of 33 items, the router's own rule classes and 1,131 shorts
                         of the route stopped after two passes (2 h 22 min of checking)
   goals        open     1,686 shots per 1,000 cycles against 1,900 (main: 1,900)
   record       error    runs/signoff.csv has no row; it is written with ``--record``
   ============ ======== ================================================================

The verdict was ``SIGNOFF FAIL fracturer (not signed off): 17 passed;
failed: crossings, routing, record; open: rtl, structure, ir, drc, lvs,
slack, electrical, goals``. The whole run took 2 h 22 min beside the own
checks, most of it the routing check on this dirty route.

The RTL proof fails for the reasons that the fix on main (1f0860c,
3f47496) removes: synthesis joined the words of six register arrays
(``order``, ``flight_index``, ``flight_sort``, the edge lists' walk
arrays and ``u_xbar.chosen_lane``), so that their flops took other
words' names, and it merged four pairs of duplicate flops. With both
fixes the check proves every register and SRAM input of the frozen RTL
against its placed netlist (``signoff run --only rtl`` at 99f7cc7, with
``3_place.odb`` standing in for the final database, 298 s). A routed
netlist of it has not been checked.

The structure check with main's allowances (d044f02) passes on this
run's final netlist: 56 constant outputs and 19 unread inputs, all
listed.

6 Own checks
============

::

   check_clock: func  slow  clk   50364 pins  worst slew   59.5 ps at u_rst_core.retimed\[2\]$_DFF_P_/CLK  over 60 ps: 0
   check_clock: func  slow  clk    31012 sinks  arrival 429.3 to 487.2 ps  skew 57.9 ps (limit 80)
   check_clock: func  fast  clk   50364 pins  worst slew   50.1 ps at u_rst_core.retimed\[2\]$_DFF_P_/CLK  over 60 ps: 0
   check_clock: func  fast  clk    31012 sinks  arrival 276.7 to 314.0 ps  skew 37.3 ps (limit 80)
   check_routing: clk  trunk 5628 nets   30796.0 um  on M5/M6 76.2% (limit 95%)  M2 2149.8, M3 2316.1, M4 2829.6, M5 9998.5, M6 13476.2, M7 25.8
   check_routing: hclk trunk   6 nets     174.2 um  on M5/M6 87.8% (limit 95%)
   check_routing: M7  1840 reserved tracks, 433 routed segments, 13 on reserved tracks
   check_vt: 6_final.odb  R 44991  L 125881  SL 8982  SLVT 5.0% (limit 32%)
   check_derates: func passed, 8 derates as specified
   check_floorplan: all 70 items passed
   fourstate: PASS every control output known and at its idle value after reset
   scan_shift: PASS 16 chains
   fourstate-bad: FAIL no pin of the gate before \u_merge0.shot_tvalid$_SDFFE_PN0P_ is fed by core_rst_n through buffers

The clock checks pass in both modes at both corners (shift reads the
same as func). The bad cases of the derate, layout and scan shift checks
failed their checks as they must.

Three own checks failed, and each is mended on main:

- The 13 M7 pieces on reserved tracks are via patches (``RECT``), whose
  corners the check read as absolute x. With the check of 830707d the
  same layout has 0 pieces on reserved tracks.
- fourstate-bad looked for ``core_rst_n``, but the mergers take their own
  retimed reset. The bad case of b5d2176 ties ``merger_rst_n[0]``'s input
  of the flop's gate high, and the four-state check then fails on
  ``shot0_tvalid`` alone, on r25's netlist and on the frozen one.
- The trunk share is 76.2%, lower than r23's 83.5%. Of 30,796 um of
  trunk wire, 7,321 um lie on M2 to M4. 4,842 of the 5,628 tree nets span
  under 10 um and route with the signals, and r23's layout showed where
  such wire comes from: its 3,563 balance buffer nets held 1,927 um off
  M5 and M6 and its other short nets 2,087 um, against 950 um for the
  nets with the trunk rule. A trunk that meets 95% needs far fewer tree
  nets, so that long nets on M5 and M6 carry it (section 7).

7 Decisions and next steps
==========================

This run is the full pass that the RTL freeze rests on. The freeze
changes after it (the shot pool, the mergers' gate enables, the flops
for the proof) and the new power grid have been through synthesis and
placement only (+20.5 ps at SS on ideal clocks for the frozen RTL), so
the next ``make signoff`` is the frozen RTL's first routed pass.

Next, in order:

- The supply via stacks: land them on M6 straps, or give the stacks
  vias that need no fill patch, since the new grid has four times as many
  stacks.
- More router passes, at the rate seen here (25 minutes a pass at 14
  threads).
- The sweep's stage_inverted path into its hold gates, and the loaders'
  b_pending.
- Slew on routed wires. A slew margin of 20% at placement inserted 15,035
  buffers against 11,154 and took placed setup from +31.0 to -37.4 ps
  (10%: 12,886 buffers, +1.0 ps), so it is not taken (branch slewmargin).
  Repair on the global route's parasitics is the other way.
- The trunk: a spine of long nets down to the clock gates, fewer balance
  buffers, and the scan enable of the split gates buffered.

8 Not checked
=============

The own checks ran on r25's checkout, so the structure allowances, the
routing check's fix and the four-state bad case of main were applied to
this layout by hand afterwards, as stated above. The power grid of main
(f9b12c9) has not been routed. Its drop figures (1.32% on VDD, 1.60% on
VSS) come from an analysis outside the project that remade the grid on
r23's routed database and reproduced sign-off's r23 voltages at every pin
with the old grid. It leaves out the signal wires that the new straps and
stacks would displace.
